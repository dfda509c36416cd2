#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FIELDS = ("name", "description", "sby", "task", "expect")
VERDICTS = ("PASS", "FAIL")


class Broken(Exception):
    pass


def load_table(path):
    try:
        table = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Broken(f"{path}: {error}")
    proofs = table.get("proof", [])
    if not proofs:
        raise Broken(f"{path}: no proof")
    names = set()
    for proof in proofs:
        missing = [field for field in FIELDS if not proof.get(field)]
        if missing:
            raise Broken(f"{path}: {proof.get('name', '?')} has no {', '.join(missing)}")
        if proof["expect"] not in VERDICTS:
            raise Broken(f"{path}: {proof['name']} expects {proof['expect']}, not PASS or FAIL")
        if not (ROOT / proof["sby"]).is_file():
            raise Broken(f"{path}: {proof['name']} names no file {proof['sby']}")
        if proof["name"] in names:
            raise Broken(f"{path}: {proof['name']} stands twice")
        names.add(proof["name"])
    return proofs


def slug(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def prove(out, proof, seconds):
    # sby's own status file gives the verdict, and a time-out, an unknown or an error is never a pass
    work = out / slug(proof["name"])
    log = out / f"{slug(proof['name'])}.log"
    if work.exists():
        shutil.rmtree(work)
    command = ["sby", "-f", "-d", str(work), str(ROOT / proof["sby"]), proof["task"]]
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return f"BROKEN, {error}"
        try:
            process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"BROKEN, no end after {seconds} s, see {log}"
    status = work / "status"
    words = status.read_text().split() if status.is_file() else []
    if not words:
        return f"BROKEN, no status (exit {process.returncode}), see {log}"
    if words[0] not in VERDICTS:
        return f"BROKEN, {words[0]} (exit {process.returncode}), see {log}"
    return words[0]


def main():
    parser = argparse.ArgumentParser(
        description="Run the formal property checks that show a unit mutant out of reach.",
        epilog="Each proof must end with the PASS or FAIL that its entry expects, as sby's status gives it. "
               "Exit 0 when every proof does, 1 when one ends the other way, 2 when the table cannot be read "
               "or a proof ends in a time-out, an unknown or an error.")
    parser.add_argument("--table", type=Path, default=ROOT / "tests/cases/unit_formal/proofs.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "build/unit_formal")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seconds", type=int, default=300)
    options = parser.parse_args()

    try:
        proofs = load_table(options.table)
        if shutil.which("sby") is None:
            raise Broken("no sby on PATH")
    except Broken as error:
        print(f"{error}\nUNIT FORMAL BROKEN")
        return 2

    options.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        verdicts = list(pool.map(lambda proof: prove(options.out, proof, options.seconds), proofs))

    failed = 0
    broken = 0
    for proof, verdict in zip(proofs, verdicts):
        print(f"{proof['name']}: {proof['description']}")
        if verdict.startswith("BROKEN"):
            state = verdict
            broken += 1
        elif verdict == proof["expect"]:
            state = f"{verdict} as expected"
        else:
            state = f"{verdict}, expected {proof['expect']}"
        failed += verdict != proof["expect"]
        print(f"  {proof['sby']} {proof['task']}: {state}")

    print(f"{len(proofs) - failed} passed, {failed} failed")
    if broken:
        print("UNIT FORMAL BROKEN")
        return 2
    print("UNIT FORMAL PASS" if failed == 0 else "UNIT FORMAL FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
