#!/usr/bin/env python3
"""Write the kit's RVT cell models again under the LVT and SLVT cell names, for simulation.

The platform ships behavioural models for the RVT cells alone. The other threshold
voltages have the same function, so each model file is copied with the suffix
_ASAP7_75t_R changed. The copies are run-time files in the build folder and are
never committed. The primitives inside are guarded by the kit's own defines, so
the copies can be read together with the originals.
"""

import argparse
import os
import pathlib
import re
import sys

MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
SUFFIXES = ("L", "SL")


class ModelError(Exception):
    pass


def write_models(output):
    """Write the LVT and SLVT copies into a folder; return every model file, originals first."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set")
    model_dir = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    output = pathlib.Path(output)
    output.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in MODEL_FILES:
        source = model_dir / name
        if not source.is_file():
            raise ModelError(f"{source} is missing")
        text = source.read_text()
        if not re.search(r"\bmodule \w+_ASAP7_75t_R\b", text):
            raise ModelError(f"{source} has no RVT cell")
        paths.append(str(source))
        for suffix in SUFFIXES:
            copy = output / name.replace("RVT", suffix + "VT").replace("empty", f"empty_{suffix}")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            paths.append(str(copy))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="folder for the copies")
    parser.add_argument("--list", required=True, help="file list to write, originals first")
    args = parser.parse_args()
    try:
        paths = write_models(args.output)
    except ModelError as error:
        sys.exit(f"cell models: {error}")
    pathlib.Path(args.list).write_text("".join(path + "\n" for path in paths))
    print(f"cell models: {len(paths)} files listed in {args.list}")


if __name__ == "__main__":
    main()
