#!/usr/bin/env python3
"""Builds the parser and router unit bench with Verilator, writes the cases and runs each of them.

Exits non-zero when a case fails or anything cannot run.
"""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SOURCES = [
    os.path.join(ROOT, "rtl", "cyl_pkg.sv"),
    os.path.join(ROOT, "rtl", "cyl_pkt_parser.sv"),
    os.path.join(ROOT, "rtl", "cyl_vc_router.sv"),
    os.path.join(HERE, "tb_parser_router.sv"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "pkt"), help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--num-vc", type=int, default=2, help="router contexts, 2 to 8")
    parser.add_argument("--define", action="append", default=[], help="macro for the RTL, such as a speed grade's")
    arguments = parser.parse_args()
    started = time.time()

    cases = os.path.join(arguments.build, "cases")
    objects = os.path.join(arguments.build, "obj")
    subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), cases, "--seed", str(arguments.seed),
                    "--num-vc", str(arguments.num_vc)],
                   check=True)
    # the runs take under a second, so the model is compiled without optimisation to save build time
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-CFLAGS", "-O0", "--top-module", "tb_parser_router",
                    f"-GNUM_VC={arguments.num_vc}", "--Mdir", objects, "-o", "tb_parser_router"]
                   + [f"-D{name}" for name in arguments.define] + SOURCES, check=True,
                   stdout=subprocess.DEVNULL)

    names = sorted(os.listdir(cases))
    if not names:
        sys.exit(f"no cases in {cases}")
    failed = []
    for name in names:
        result = subprocess.run([os.path.join(objects, "tb_parser_router"), f"+case={os.path.join(cases, name)}"],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        passed = result.returncode == 0 and any(line.startswith("PASS") for line in lines)
        # a failing case shows its first mismatches as well as its summary
        shown = lines[-12:] if passed or len(lines) <= 18 else lines[:6] + ["..."] + lines[-12:]
        print("\n".join(shown))
        if not passed:
            failed.append(name)
            print(result.stderr)
    print(f"{len(names) - len(failed)} of {len(names)} cases passed "
          f"in {time.time() - started:.1f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
