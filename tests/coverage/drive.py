#!/usr/bin/env python3
# ============================================================================
# drive.py  Top-level scenarios on a line-coverage build
# ============================================================================
# The scenarios are generated, simulated and checked by tests/top/run.py
# itself, whose builds get --coverage-line appended to their Verilator
# arguments. Every run then leaves coverage.dat in its run folder.
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "top"))

import run as top  # noqa: E402


class CoverageBuild(top.Build):
    reuse = False

    def __init__(self, key, scenario, out):
        super().__init__(key, scenario, out)
        self.parameters.append("--coverage-line")

    def make(self, cores, jobs):
        binary = os.path.join(self.outdir, "Vtb_top")
        if not self.reuse:
            return super().make(cores, jobs)

        # Reuse the binary of an earlier build of the same variant
        if os.access(binary, os.X_OK):
            self.binary = binary
            top.log("drive.py: reusing %s" % os.path.relpath(binary, ROOT))
        else:
            top.log("drive.py: no binary to reuse at %s" % binary)
        self.done.set()
        cores.make_ready(self.tickets)


def main():
    arguments = sys.argv[1:]
    if "--reuse-build" in arguments:
        arguments.remove("--reuse-build")
        CoverageBuild.reuse = True
    top.Build = CoverageBuild
    sys.argv = [os.path.join(ROOT, "tests", "top", "run.py")] + arguments
    return top.main()


if __name__ == "__main__":
    sys.exit(main())
