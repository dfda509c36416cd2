#!/usr/bin/env python3
"""Write the build folder that tests/test_results.py gives scripts/results.py: every input it reads,
with figures of its own and commit abc1234, so that a test can tell them from a real build's."""

import hashlib
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent / "good"
COMMIT = "abc1234"
BASIS = ("basis: partition: the routed netlist and extracted parasitics in the test case; "
         "top: the routed netlist and extracted parasitics in the test case")


def write(path, text):
    target = ROOT / path
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def result(check, level, figures, notes=()):
    record = {
        "check": check, "level": level, "inputs": ["test case"], "commit": COMMIT, "time": "test case",
        "figures": [{"figure": name, "value": value, "limit": limit, "verdict": verdict}
                    for name, value, limit, verdict in figures],
        "notes": [BASIS, *notes], "error": None,
        "verdict": "FAIL" if any(figure[3] == "FAIL" for figure in figures) else "PASS",
    }
    write(f"checks/results/{check}-{level}.json", json.dumps(record, indent=1) + "\n")


def ir_log(rail, percent, volts):
    supply = "6.30e-01" if rail == "VDD" else "0.00e+00"
    return (f"[INFO PSM-0040] All shapes on net {rail} are connected.\n"
            "########## IR report #################\n"
            f"Net              : {rail}\n"
            f"Supply voltage   : {supply} V\n"
            f"Worstcase IR drop: {volts} V\n"
            f"Percentage drop  : {percent} %\n"
            "######################################\n"
            "SCRIPT FINISHED\n")


def main():
    # project checks
    clocks = []
    for corner, scale in (("SS", 1.0), ("FF", 0.5)):
        clocks.append((f"core_clk insertion at {corner}", f"{410.0 * scale:.1f} ps", "at most 600 ps", "pass"))
        clocks.append((f"core_clk skew at {corner}", f"{61.0 * scale:.1f} ps", "at most 100 ps", "pass"))
        for bank in range(4):
            clocks.append((f"bank_clk{bank} insertion at {corner}", f"{(150.0 + bank) * scale:.1f} ps",
                           "at most 350 ps", "pass"))
            clocks.append((f"bank_clk{bank} skew at {corner}", f"{(7.0 + bank) * scale:.1f} ps", "at most 80 ps",
                           "pass"))
        for bank in range(4):
            clocks.append((f"u_bank{bank} Gray pointer (3 bits) delay at {corner}", f"{(120.5 + bank) * scale:.1f} ps",
                           "at most 600 ps", "pass"))
            clocks.append((f"u_bank{bank} Gray pointer bit-to-bit spread at {corner}",
                           f"{(2.5 + bank) * scale:.1f} ps", "at most 200 ps", "pass"))
    clocks.append(("flat setup slack, func mode at SS", "-3.0 ps", "at least 0 ps", "FAIL"))
    result("clocks", "cpnc", clocks)

    result("power", "cpnc", [
        ("idle standard-cell power against full load at SS", "12.5%", "at most 15%", "pass"),
        ("idle standard-cell power against full load at TT", "9.0%", "at most 15%", "pass"),
    ], [
        "dark at SS over 500 cycles: standard cells 5.00 mW (clock 1.00 mW), SRAMs 0.40 mW",
        "workload at SS over 500 cycles: standard cells 40.00 mW (clock 6.00 mW), SRAMs 20.00 mW",
        "dark at TT over 500 cycles: standard cells 4.50 mW (clock 1.20 mW), SRAMs 0.40 mW",
        "workload at TT over 500 cycles: standard cells 50.00 mW (clock 7.00 mW), SRAMs 20.00 mW",
    ])
    result("floorplan", "cpnc_bank", [("utilization", "57.5%", "53.0 to 63.0% (target 58%)", "pass")])
    result("floorplan", "cpnc", [("utilization", "51.5%", "47.0 to 57.0% (target 52%)", "pass")])
    result("slvt", "cpnc_bank", [("SLVT share of cpnc_bank cells", "21.0%", "at most 32%", "pass")])
    result("slvt", "cpnc", [("SLVT share of cpnc cells", "12.0%", "at most 32%", "pass"),
                            ("SLVT share of the whole design", "19.0%", "at most 32%", "pass")])

    # testbench logs of the top's sign-off
    write("signoff/cpnc/bench/run.test=deskew.log",
          "run deskew: period 0.8889 ns, bank phases 0.000 0.310 0.555 0.777 ns, drift 0.222 ns, slide 0.000 ns, seed 1\n"
          "case deskew: 39936 words compared, 0 excused by resets\n"
          "BENCH PASS\n"
          "SIGNOFF clock core_clk 0.888900 40516\n")
    write("signoff/cpnc/bench/run.test=workload.log",
          "run workload: period 0.8889 ns, bank phases 0.000 0.310 0.555 0.777 ns, drift 0.222 ns, slide 0.000 ns, seed 1\n"
          "case workload: 5960 words compared, 0 excused by resets\n"
          "FIGURE samples_per_cycle 32\n"
          "FIGURE latency_cycles 23\n"
          "BENCH PASS\n"
          "SIGNOFF clock core_clk 0.888900 6496\n")

    # the phase sweep
    deskew = [{"phases": [0, 310, 555, 777], "latency_cycles": None, "verdict": "pass", "line": "test case",
               "log": f"{number:05d}_deskew.log", "case_seed": seed, "skews": [32, 0, 17, 5], "slide_ps": 0,
               "words_compared": 39936} for number, seed in enumerate((7, 8, 9), 1)]
    deskew += [{"phases": [0, 310, 555, 777], "latency_cycles": None, "verdict": "pass", "line": "test case",
                "log": f"{number:05d}_deskew_slide.log", "case_seed": 0, "skews": [32, 0, 17, 5], "slide_ps": slide,
                "words_compared": 39936} for number, slide in ((4, 700), (5, -700))]
    sweep = {
        "commit": COMMIT, "uncommitted_changes": False, "root": "test case", "jobs": 2, "random_seeds": [1],
        "deskew_seeds": [7, 8, 9], "limit_cycles": 24, "latency_points": 70, "latency_coarse_points": 64,
        "latency_max_cycles": 23.0, "latency_min_cycles": 22.0, "latency_over_limit": [], "worst_points": [],
        "flips": [{"line": "test case"}], "deskew_runs": deskew, "failed": [],
    }
    write("phase_sweep/summary.json", json.dumps(sweep, indent=1) + "\n")

    # layouts and sign-off reports
    drops = {
        "cpnc_bank": (("VDD", "0.40", "2.52e-03", "u_corrector (1.0, 2.0)"), ("VSS", "0.30", "1.89e-03", "clkbuf (3.0, 4.0)")),
        "cpnc": (("VDD", "2.10", "1.32e-02", "u_deskew.u_sram3.u_macro (236.1, 132.7)"),
                 ("VSS", "2.40", "1.51e-02", "u_deskew.u_sram1.u_macro (100.9, 132.7)")),
    }
    for level, rails in drops.items():
        layout = f"layout of {level} for the test case\n"
        write(f"{level}/final.def", layout)
        items = []
        for rail, percent, volts, place in rails:
            write(f"signoff/{level}/ir/{rail}.log", ir_log(rail, percent, volts))
            items.append({"name": f"drop/{rail}", "status": "pass", "text": f"{percent} % (at most 2.5), 1 mV at {place}"})
        checks = {"ir": {"status": "pass", "items": items}, "slack": {"status": "pass", "items": []}}
        if level == "cpnc":
            checks["bench"] = {"status": "pass", "items": [{"name": "run/test=deskew", "status": "pass", "text": "BENCH PASS"}]}
            checks["gatesim"] = {"status": "pass", "items": [{"name": "final/test=deskew", "status": "pass", "text": "passes"}]}
            checks["routing"] = {"status": "open", "items": []}
        report = {
            "name": level, "verdict": "OPEN" if level == "cpnc" else "PASS", "not_run": [],
            "inputs": {f"build/{level}/final.def": hashlib.sha256(layout.encode()).hexdigest()},
            "figures": {"bench_latency_cycles": 23.0, "bench_min_latency_cycles": 23.0, "bench_max_latency_cycles": 23.0},
            "checks": checks,
        }
        write(f"signoff/{level}/report.json", json.dumps(report, indent=1) + "\n")


if __name__ == "__main__":
    main()
