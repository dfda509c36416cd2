#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FIELDS = ("name", "description", "top", "files", "file", "old", "new", "verdict")
VERDICTS = ("equivalent", "not equivalent")
CLOCK = "clk"
RESET = "rst_n"
PROOF_SECONDS = 600
COVER_DEPTH = 4
INDUCTION_DEPTH = 2
SEARCH_DEPTH = 12
FF_TYPES = {"$ff", "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
            "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$anyinit"}
SBY_CODES = {"PASS": 0, "FAIL": 2, "UNKNOWN": 4, "TIMEOUT": 8, "ERROR": 16}
# abc can hang where TERM is unset or dumb and TMPDIR is long
TOOL_ENV = dict(os.environ, TMPDIR="/tmp")


class Broken(Exception):
    pass


@dataclass
class Unit:
    ports: list
    registers: dict
    memories: dict


@dataclass
class Outcome:
    status: str
    seconds: float
    cover: str = ""
    tied: int = 0
    free: list = field(default_factory=list)
    failed: list = field(default_factory=list)
    trace: list = field(default_factory=list)
    differs: bool = False
    engine: str = ""
    log: str = ""


def load_table(path):
    try:
        table = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Broken(f"{path}: {error}")
    mutants = table.get("mutant", [])
    if not mutants:
        raise Broken(f"{path}: no mutant")
    names = set()
    for mutant in mutants:
        missing = [name for name in FIELDS if not mutant.get(name)]
        if missing:
            raise Broken(f"{path}: {mutant.get('name', '?')} has no {', '.join(missing)}")
        if mutant["verdict"] not in VERDICTS:
            raise Broken(f"{path}: {mutant['name']} expects '{mutant['verdict']}', not one of {', '.join(VERDICTS)}")
        for key in ("lemmas", "differ"):
            if not all(isinstance(item, str) and item for item in mutant.get(key, [])):
                raise Broken(f"{path}: {mutant['name']} has a {key} entry that is not a text")
        if mutant.get("differ") and not mutant.get("lemmas"):
            raise Broken(f"{path}: {mutant['name']} lets registers differ without lemmas")
        if mutant["name"] in names:
            raise Broken(f"{path}: {mutant['name']} stands twice")
        names.add(mutant["name"])
    return mutants


def slug(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def call(command, log, seconds, cwd=ROOT):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=seconds, env=TOOL_ENV)
    except subprocess.TimeoutExpired:
        raise Broken(f"{log}: no end after {seconds} s")
    except OSError as error:
        raise Broken(f"{log}: {error}")
    return result.returncode, Path(log).read_text(errors="replace")


def unit_files(mutant):
    files = []
    try:
        lines = (ROOT / mutant["files"]).read_text().split()
    except OSError as error:
        raise Broken(f"{mutant['name']}: {error}")
    for line in lines:
        if line.startswith("rtl/"):
            files.append(line)
    if mutant["file"] not in files:
        raise Broken(f"{mutant['name']}: {mutant['file']} is not in {mutant['files']}")
    return files


def mutate(work, mutant, files):
    # every module of the unit is renamed in the copy, because the mutated module may sit below the
    # top, whose copy must then instantiate the renamed one
    copy = work / "mutant"
    copy.mkdir(parents=True)
    texts = {name: (ROOT / name).read_text() for name in files}
    text = texts[mutant["file"]]
    count = text.count(mutant["old"])
    if count != 1:
        raise Broken(f"{mutant['name']}: the edit applies {count} times in {mutant['file']}, not once")
    texts[mutant["file"]] = text.replace(mutant["old"], mutant["new"])
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    if mutant["top"] not in modules:
        raise Broken(f"{mutant['name']}: no module {mutant['top']} in {mutant['files']}")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    # files without a module, such as the package, are read once for both copies
    copies = []
    for name, text in texts.items():
        if not re.search(r"^\s*module\s", text, re.MULTILINE):
            if name == mutant["file"]:
                raise Broken(f"{mutant['name']}: {name} holds no module")
            copies.append(str(ROOT / name))
            continue
        target = copy / Path(name).name
        target.write_text(pattern.sub(r"\1_mutant", text))
        copies.append(str(target))
    return copies


def read_unit(work, label, files, top):
    # flattened but not optimized, so that every register keeps the name it has in the source
    netlist = work / f"{label}.json"
    script = f"read_slang {' '.join(files)} --top {top}; hierarchy -top {top}; proc; flatten; memory_collect; opt_clean; " \
             f"write_json {netlist}"
    status, _ = call(["yosys", "-q", "-l", str(work / f"{label}_read.log"), "-p", script],
                     work / f"{label}_read.out", 300)
    if status != 0:
        raise Broken(f"{work / f'{label}_read.log'}: the unit does not elaborate (exit {status})")
    module = json.loads(netlist.read_text())["modules"][top]

    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        path = net["attributes"].get("hdlname", name).split(" ")
        if not all(re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*", part) for part in path):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if net.get("upto") else position)
            names.setdefault(bit, []).append((".".join(path), index, width))

    # each register bit is named by the source variable that holds most of the register
    registers = {}
    for cell in module["cells"].values():
        if cell["type"] not in FF_TYPES:
            continue
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        counts = {}
        for bit in bits:
            for path, _, width in names.get(bit, []):
                counts[path] = counts.get(path, 0) + (1 if width else 0)
        for bit in bits:
            choices = names.get(bit, [])
            if not choices:
                continue
            path, index, width = max(choices, key=lambda choice: (counts[choice[0]], choice[0].count("."),
                                                                  choice[0]))
            registers.setdefault(path, {"width": width, "bits": set()})["bits"].add(index)

    memories = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$mem", "$mem_v2"):
            parameters = cell["parameters"]
            path = cell["attributes"].get("hdlname", parameters["MEMID"].lstrip("\\")).replace(" ", ".")
            offset = int(parameters["OFFSET"], 2)
            memories[path] = (range(offset, offset + int(parameters["SIZE"], 2)), int(parameters["WIDTH"], 2))
    return Unit(ports, registers, memories)


def runs(indices):
    indices = sorted(indices)
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        yield previous, start
        if index is not None:
            start = previous = index


def common_state(reference, mutant):
    # a start state is shared only by registers that both copies hold at the same name and width
    tied = []
    free = []
    count = 0
    for path, register in sorted(reference.registers.items()):
        other = mutant.registers.get(path)
        shared = register["bits"] & other["bits"] if other and other["width"] == register["width"] else set()
        if shared != register["bits"]:
            free.append(f"{path} ({len(register['bits'] - shared)} bits)")
        if not shared:
            continue
        count += len(shared)
        if len(shared) == register["width"]:
            tied.append((path, ""))
            continue
        for high, low in runs(shared):
            tied.append((path, f"[{high}:{low}]" if high != low else f"[{high}]"))
    for path, (elements, width) in sorted(reference.memories.items()):
        if mutant.memories.get(path) != (elements, width):
            free.append(f"{path} (memory)")
            continue
        tied += [(path, f"[{index}]") for index in elements]
        count += len(elements) * width
    for path in sorted(set(mutant.registers) - set(reference.registers)):
        free.append(f"{path} (mutant only)")
    return tied, free, count


def declaration(width):
    return f"logic [{width - 1}:0]" if width > 1 else "logic"


def write_miter(path, top, unit, tied, mutant):
    names = [name for name, _, _ in unit.ports]
    if CLOCK not in names or RESET not in names:
        raise Broken(f"{top} has no {CLOCK} and {RESET} ports")
    if any(direction not in ("input", "output") for _, direction, _ in unit.ports):
        raise Broken(f"{top} has an inout port")
    inputs = [(name, width) for name, direction, width in unit.ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in unit.ports if direction == "output"]
    lemmas = mutant.get("lemmas", [])
    differ = mutant.get("differ", [])
    unknown = set(differ) - {name for name, _ in tied}
    if unknown:
        raise Broken(f"{mutant['name']}: no shared register {', '.join(sorted(unknown))}")

    lines = ["module mutant_miter ("]
    lines.append(",\n".join(f"  input  {declaration(width)} {name}" for name, width in inputs))
    lines.append(");")
    lines.append("")
    for copy in ("reference", "mutant"):
        for name, width in outputs:
            lines.append(f"  {declaration(width)} {copy}_{name};")
    for copy, module in (("reference", top), ("mutant", f"{top}_mutant")):
        connections = [f"    .{name} ({name})" for name, _ in inputs]
        connections += [f"    .{name} ({copy}_{name})" for name, _ in outputs]
        lines.append("")
        lines.append(f"  {module} {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("")
    lines.append("  // reset in the first cycle, with both copies in one arbitrary state")
    lines.append("  logic first = 1'b1;")
    lines.append("  logic [2:0] cycles = '0;")
    lines.append("")
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    first <= 1'b0;")
    lines.append("    if (cycles != 3'd7) begin")
    lines.append("      cycles <= cycles + 3'd1;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  always @* begin")
    lines.append("    if (first) begin")
    lines.append(f"      assume (!{RESET});")
    for name, select in tied:
        lines.append(f"      assume (reference.{name}{select} == mutant.{name}{select});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // every output in every cycle")
    reference_outputs = ", ".join(f"reference_{name}" for name, _ in outputs)
    mutant_outputs = ", ".join(f"mutant_{name}" for name, _ in outputs)
    lines.append("  always @* begin")
    lines.append(f"    outputs: assert ({{{reference_outputs}}} == {{{mutant_outputs}}});")
    lines.append("  end")
    if lemmas:
        # the argument for equivalence, proved along with the outputs so that the property is inductive
        lines.append("")
        lines.append("  // registers alike in both copies, but for those that the mutant may set apart")
        pairs = [f"reference.{name}{select} == mutant.{name}{select}" for name, select in tied if name not in differ]
        lines.append("  always @* begin")
        lines.append("    registers: assert (" + "\n                       && ".join(pairs) + ");")
        lines.append("  end")
        lines.append("")
        lines.append("  // invariants after the reset")
        lines.append("  always @* begin")
        lines.append("    if (!first) begin")
        for number, lemma in enumerate(lemmas):
            text = " ".join(lemma.split())
            lines.append(f"      lemma_{number}: assert ({text});")
        lines.append("    end")
        lines.append("  end")
    lines.append("")
    lines.append("  // the assumptions leave a run of several cycles")
    lines.append("  always @* begin")
    lines.append(f"    run: cover (cycles == 3'd{COVER_DEPTH - 1});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# a part select with a variable offset leaves undefined bits for offsets that never occur. they
# become free inputs of each copy, which covers every value that synthesis may choose for them.
# arrays are mapped to flops first, because sby cannot turn a pdr trace through a memory into a
# waveform. pdr and k-induction run side by side, and the first verdict counts.
def write_sby(path, mode, files, seconds):
    if mode == "prove":
        options = f"mode prove\ndepth {INDUCTION_DEPTH}\n"
        engines = "abc pdr\nsmtbmc yices\n"
    elif mode == "search":
        options = f"mode bmc\ndepth {SEARCH_DEPTH}\n"
        engines = "abc bmc3\n"
    else:
        options = f"mode cover\ndepth {COVER_DEPTH}\n"
        engines = "smtbmc yices\n"
    path.write_text(f"[options]\n{options}timeout {seconds}\n\n[engines]\n{engines}\n"
                    f"[script]\nread_slang {' '.join(files)} --top mutant_miter\nprep -top mutant_miter\n"
                    f"flatten\nmemory_map\ntechmap t:$shiftx\nopt_clean\nsetundef -anyseq\n")


def engine(text):
    if "successful proof by k-induction" in text:
        return "k-induction"
    found = re.findall(r"summary: engine_\d+ \((.+?)\) returned (?:PASS|FAIL)(?: for basecase)?$", text, re.MULTILINE)
    return found[-1] if found else "?"


def sby(work, mode, files, seconds):
    script = work / f"{mode}.sby"
    write_sby(script, mode, files, seconds)
    status, text = call(["sby", "-f", str(script)], work / f"{mode}.log", seconds + 120, cwd=work)
    found = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if not found:
        raise Broken(f"{work / f'{mode}.log'}: sby gave no status (exit {status})")
    result, code = found[-1]
    if SBY_CODES.get(result) != int(code) or int(code) != status:
        raise Broken(f"{work / f'{mode}.log'}: sby status {result} with rc={code} and exit {status}")
    return result, text


def read_trace(vcd, signals):
    # the miter's own signals at each rising clock edge of a counterexample
    header, _, body = vcd.read_text().partition("$enddefinitions")
    codes = {}
    depth = 0
    for match in re.finditer(r"\$scope\b|\$upscope\b|\$var\s+\w+\s+\d+\s+(\S+)\s+(\S+)", header):
        if match.group(0) == "$scope":
            depth += 1
        elif match.group(0) == "$upscope":
            depth -= 1
        elif depth == 1 and match.group(2) in signals + [CLOCK]:
            codes.setdefault(match.group(1), []).append(match.group(2))
    values = {}
    samples = []
    clock = "0"
    changes = []
    tokens = body.split()[1:]
    position = 0

    def settle():
        nonlocal clock
        for code, value in changes:
            for name in codes.get(code, []):
                values[name] = value
        changes.clear()
        if values.get(CLOCK) == "1" and clock != "1":
            samples.append(dict(values))
        clock = values.get(CLOCK, clock)

    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token.startswith("#"):
            settle()
        elif token[0] in "bBrR":
            changes.append((tokens[position], token[1:]))
            position += 1
        elif token[0] in "01xXzZ":
            changes.append((token[1:], token[0]))
    settle()
    return samples


def format_value(bits):
    if bits is None:
        return "?"
    if set(bits) - set("01"):
        return bits
    return f"0x{int(bits, 2):x}" if len(bits) > 1 else bits


def show_trace(samples, inputs, outputs):
    lines = []
    differs = False
    for cycle, sample in enumerate(samples):
        given = " ".join(f"{name}={format_value(sample.get(name))}" for name in inputs)
        lines.append(f"    cycle {cycle}: {given}")
        for name in outputs:
            reference = sample.get(f"reference_{name}")
            mutant = sample.get(f"mutant_{name}")
            if reference != mutant:
                differs = True
                lines.append(f"      {name}: reference {format_value(reference)}, mutant {format_value(mutant)}")
    return lines, differs


def job(out, mutant, seconds):
    work = out / slug(mutant["name"])
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    files = unit_files(mutant)
    reference_files = [str(ROOT / name) for name in files]
    mutant_files = mutate(work, mutant, files)
    reference = read_unit(work, "reference", reference_files, mutant["top"])
    copy = read_unit(work, "mutant", mutant_files, f"{mutant['top']}_mutant")
    tied, free, count = common_state(reference, copy)
    write_miter(work / "miter.sv", mutant["top"], reference, tied, mutant)
    design = reference_files + [name for name in mutant_files if name not in reference_files]
    design.append(str(work / "miter.sv"))

    cover, _ = sby(work, "cover", design, seconds)

    # without lemmas the proof rests on pdr alone, which took ten minutes and more to find a
    # counterexample through the configuration unit's CRC word, so a bounded search comes first
    start = time.monotonic()
    mode = "prove"
    if not mutant.get("lemmas"):
        status, text = sby(work, "search", design, seconds)
        if status == "FAIL":
            mode = "search"
        elif status not in ("PASS", "TIMEOUT"):
            raise Broken(f"{work / 'search.log'}: sby {status}")
    if mode == "prove":
        status, text = sby(work, "prove", design, seconds)
    outcome = Outcome(status, time.monotonic() - start, cover=cover, tied=count, free=free,
                      log=str(work / f"{mode}.log"), engine=engine(text))
    if status == "FAIL":
        outcome.failed = sorted(set(re.findall(r"failed assertion (\S+) at \S+ step (\d+)", text)))
        # a failed induction step starts from an unreachable state, so its trace is no counterexample
        traces = re.findall(r"counterexample trace(?: \[basecase\])?: (\S+\.vcd)", text)
        if not traces:
            raise Broken(f"{outcome.log}: sby FAIL without a trace")
        vcd = work / traces[-1]
        inputs = [name for name, direction, _ in reference.ports if direction == "input" and name != CLOCK]
        outputs = [name for name, direction, _ in reference.ports if direction == "output"]
        signals = inputs + [f"{side}_{name}" for side in ("reference", "mutant") for name in outputs]
        lines, outcome.differs = show_trace(read_trace(vcd, signals + ["first"]), inputs, outputs)
        outcome.trace = [f"    trace {vcd}"] + lines
    return outcome


def main():
    parser = argparse.ArgumentParser(
        description="Prove mutants of the RTL equivalent to the RTL, output for output, from reset on.",
        epilog="Each mutant is compared with the unmutated unit in a miter: both copies get the same inputs, "
               "start from one arbitrary state with the reset asserted in the first cycle, and every output "
               "must be equal in every cycle. sby proves the miter with ABC's pdr and k-induction side by side, "
               f"after a search for a counterexample to depth {SEARCH_DEPTH} where the table gives no lemmas. "
               "A mutant passes when sby's verdict is the table's (PASS for 'equivalent', FAIL with outputs "
               "that differ in the counterexample for 'not equivalent'). Exit 0 when every "
               "mutant passes, 1 when one does not, 2 when a proof errs, times out or stays undecided, or an "
               "edit does not apply exactly once.")
    parser.add_argument("--table", type=Path, default=ROOT / "tests/cases/unit_mutants/equivalent.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "build/mutant_proofs")
    parser.add_argument("--jobs", type=int, default=1, help="proofs at once, each on up to three cores")
    parser.add_argument("--seconds", type=int, default=PROOF_SECONDS, help="time limit of each sby run")
    options = parser.parse_args()

    try:
        mutants = load_table(options.table)
        for tool in ("yosys", "sby", "yosys-abc", "yices-smt2"):
            if shutil.which(tool) is None:
                raise Broken(f"no {tool} on PATH")
    except Broken as error:
        print(f"{error}\nMUTANT PROOFS BROKEN")
        return 2

    options.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(job, options.out.resolve(), mutant, options.seconds) for mutant in mutants]
        outcomes = []
        for future in futures:
            try:
                outcomes.append(future.result())
            except Broken as error:
                outcomes.append(str(error))

    failed = 0
    broken = 0
    for mutant, outcome in zip(mutants, outcomes):
        print(f"{mutant['name']}: {mutant['description']}")
        if isinstance(outcome, str):
            print(f"  BROKEN, {outcome}")
            broken += 1
            failed += 1
            continue
        print(f"  {outcome.tied} register bits start alike in both copies")
        for name in outcome.free:
            print(f"  left free in each copy: {name}")
        if outcome.cover != "PASS":
            print(f"  BROKEN, the assumptions leave no run of {COVER_DEPTH} cycles (cover {outcome.cover})")
            broken += 1
            failed += 1
            continue
        if outcome.status not in ("PASS", "FAIL"):
            print(f"  BROKEN, sby {outcome.status} after {outcome.seconds:.0f} s ({outcome.log})")
            broken += 1
            failed += 1
            continue
        verdict = "equivalent" if outcome.status == "PASS" else "not equivalent"
        print(f"  sby {outcome.status} by {outcome.engine} in {outcome.seconds:.0f} s")
        for name, step in outcome.failed:
            print(f"  failed assertion {name} in cycle {step}")
        for line in outcome.trace:
            print(line)
        # an invariant of the argument that fails while the outputs agree decides nothing
        if outcome.status == "FAIL" and not outcome.differs:
            print("  BROKEN, an invariant fails with the outputs still equal: undecided")
            broken += 1
            failed += 1
            continue
        print(f"  {verdict}")
        if verdict != mutant["verdict"]:
            print(f"  the table expects {mutant['verdict']}")
            failed += 1

    print(f"{len(mutants) - failed} passed, {failed} failed")
    if broken:
        print("MUTANT PROOFS BROKEN")
        return 2
    print("MUTANT PROOFS PASS" if failed == 0 else "MUTANT PROOFS FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
