#!/usr/bin/env python3
# ============================================================================
# run.py  Build, run and check the top-level scenarios
# ============================================================================
import argparse
import concurrent.futures
import fcntl
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "top")
LIST = os.path.join(ROOT, "tests", "top", "cases.list")
OUT = os.path.join(ROOT, "build", "tb")
BUILD_SCRIPT = os.path.join(ROOT, "tb", "top", "build.sh")
PLUSARG = re.compile(r"^\+[a-z_0-9]+=-?[0-9.eE+-]+$")

# The builds share the -j budget before any simulation starts, at least two
# jobs each.
BUILD_JOBS = 2

# A common phase of the three senders saves simulation time steps in a loop
# case, whose link timing the other scenarios cover. For the same reason the
# PHY model's RXC takes the phase of the Ethernet PLL's outputs (1.301 ns on
# a 2-ns grid, from the oscillator's first edge).
LOOP_PHASE_PS = 100000
LOOP_RXC_PHASE_PS = 1301


# ----------------------------------------------------------------------------
# Utilities
# ----------------------------------------------------------------------------
def log(text):
    print(text, flush=True)


def read_list(path):
    """Scenario names with their expectations, from the scenario list."""
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            expectations = {}
            for field in fields[1:]:
                key, _, value = field.partition("=")
                if key not in EXPECTATIONS + OPTIONS or not re.match(r"^[0-9]+(,[0-9]+)*$", value) \
                        or key in OPTIONS and "," in value or key == "manual" and value not in ("0", "1", "2") \
                        or key == "grade" and value not in GRADES:
                    raise SystemExit("run.py: %s line %d: cannot read '%s'" % (path, number, field))
                expectations[key] = [int(item) for item in value.split(",")]
            entries[fields[0]] = expectations
    return entries


# ----------------------------------------------------------------------------
# Dump summary and expectations
# ----------------------------------------------------------------------------
# Offsets in a dump frame: Ethernet, IPv4 and UDP headers, then the packet
# header of the specification, section 14.2.
PAYLOAD = 14 + 20 + 8
PACKETS = 4 * 23
EXPECTATIONS = ("first_b", "good", "bad", "whole", "cut", "lost", "absent", "lock_loss", "overflow",
                "drop_other")

# Testbench settings, passed on as plusargs (tb/top/README.rst). Only
# the host settings may be given to a scenario without a loop.
# A scenario marked manual=1 runs with --all or when it is named, one marked
# manual=2 only when it is named. grade picks the build of sc_top.
OPTIONS = ("latency", "latency_count", "solver_reset", "sdram_reset_set", "sdram_reset_refresh",
           "tx_reset_set", "solver_cut_frames", "host_access", "phy_reset_write", "core_reset_write",
           "loop_toggle", "manual", "grade")
ANY_CASE_OPTIONS = ("host_access", "phy_reset_write", "core_reset_write", "loop_toggle")
BUILD_OPTIONS = ("manual", "grade")

# sc_top parameters of each speed grade (scripts/flow/synth.tcl)
GRADES = {"8": [], "7": ["-GLANES=36", "-GVECTOR_PERIOD=76", "-GCORE_CLOCK_MHZ=95"]}

# The PHY reset holds the host for 16.8 ms and checks no link timing, so
# its scenario takes the common sender and RXC phases of a loop case
COMMON_PHASE_OPTIONS = ("phy_reset_write",)


def summarize(dump_path):
    """Integration number to (B, statuses, packets, flags) of a dump file."""
    integrations = {}
    order = []
    with open(dump_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[1] == "ERROR":
                continue
            data = bytes.fromhex(fields[1])
            header = data[PAYLOAD:PAYLOAD + 32]
            if len(header) < 32 or header[0:4] != b"SCD1":
                continue
            number = int.from_bytes(header[4:8], "big")
            if number not in integrations:
                integrations[number] = {"b": int.from_bytes(header[8:12], "big"), "status": set(),
                                        "packets": set(), "flags": 0}
                order.append(number)
            entry = integrations[number]
            entry["status"].add(int.from_bytes(header[16:18], "big"))
            entry["packets"].add((header[20], int.from_bytes(header[22:24], "big")))
            entry["flags"] |= header[21]
    return integrations, order


def check_expectations(dump_path, expectations):
    integrations, order = summarize(dump_path)
    problems = []
    for value in expectations.get("first_b", []):
        if not order or integrations[order[0]]["b"] != value:
            problems.append("first dump has B %s, the scenario is laid out for B %d"
                            % (integrations[order[0]]["b"] if order else "none", value))
    for key in ("good", "bad", "whole", "cut", "lost"):
        for number in expectations.get(key, []):
            entry = integrations.get(number)
            if entry is None:
                if "integration %d not dumped" % number not in problems:
                    problems.append("integration %d not dumped" % number)
                continue
            good = all(status & 1 for status in entry["status"])
            if key == "good" and not good:
                problems.append("integration %d not good" % number)
            if key == "bad" and any(status & 1 for status in entry["status"]):
                problems.append("integration %d good" % number)
            if key == "whole" and (len(entry["packets"]) != PACKETS or entry["flags"] & 2):
                problems.append("integration %d dump has %d packets, flags 0x%x"
                                % (number, len(entry["packets"]), entry["flags"]))
            if key == "cut" and not entry["flags"] & 2:
                problems.append("integration %d dump not cut" % number)
            if key == "lost" and (entry["flags"] & 2 or len(entry["packets"]) == PACKETS):
                problems.append("integration %d dump has %d packets, flags 0x%x, packets lost and no cut "
                                "expected" % (number, len(entry["packets"]), entry["flags"]))
    for number in expectations.get("absent", []):
        if number in integrations:
            problems.append("integration %d dumped" % number)
    summary = ", ".join("%d:%s%s%d" % (number, "G" if all(status & 1 for status in integrations[number]["status"])
                                         else "B", "c" if integrations[number]["flags"] & 2 else "",
                                         len(integrations[number]["packets"]))
                        for number in order)
    return problems, summary


def lock_losses(sim_log):
    """Sum of the LOCK_LOSS registers that the testbench reads before the
    senders stop, or None if it did not report them."""
    try:
        with open(sim_log) as handle:
            for line in handle:
                match = re.match(r"^tb_top: lock losses before the senders stop: ([0-9]+) ([0-9]+) ([0-9]+)$",
                                 line.strip())
                if match:
                    return sum(int(value) for value in match.groups())
    except OSError:
        pass
    return None


def counter_rise(sim_log, counter="OVERFLOW", first_text="overflows"):
    """Rise of a link counter on the beam link and element links A and B,
    from the read in which the testbench first saw every link locked to its
    report at the end of the run, or None if either was not logged for all
    three."""
    first = None
    last = {}
    try:
        with open(sim_log) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"^tb_top: %s when the links were first seen locked: "
                                 r"([0-9]+) ([0-9]+) ([0-9]+)$" % first_text, text)
                if match:
                    first = [int(value) for value in match.groups()]
                match = re.match(r"^%s\[([0-2])\]\s+0x[0-9a-f]+\s+([0-9]+)$" % counter, text)
                if match:
                    last[int(match.group(1))] = int(match.group(2))
    except OSError:
        pass
    if first is None or len(last) != 3:
        return None
    return [last[link] - first[link] for link in range(3)]


def run(command, log_path, timeout, cwd=ROOT, environment=None):
    """Return code of a command with its output in log_path, or None on a time-out."""
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    with open(log_path, "w") as handle:
        try:
            process = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=timeout, stdin=subprocess.DEVNULL, env=environment)
        except subprocess.TimeoutExpired:
            handle.write("\nrun.py: time-out after %d s\n" % timeout)
            return None
        except OSError as error:
            handle.write("\nrun.py: %s\n" % error)
            return 127
    return process.returncode


def tail(path, lines=5):
    try:
        with open(path) as handle:
            return [line.rstrip() for line in handle.readlines()[-lines:]]
    except OSError:
        return []


def variant(case):
    key = "L%d_X%d_Y%d" % (case.scenario["length"], case.scenario["reference_x"], case.scenario["reference_y"])
    return key if case.grade == 8 else "%s_G%d" % (key, case.grade)


def summary_line(path, prefix):
    lines = [line for line in tail(path, 80) if line.startswith(prefix)]
    return lines[-1] if lines else "no %s summary" % prefix.rstrip(":")


def plant_fault(dump_path):
    """Flips one data bit of the middle dump packet and mends its FCS, so that
    only the comparison of the words can catch it."""
    with open(dump_path) as handle:
        lines = handle.read().splitlines()
    packets = [index for index, line in enumerate(lines) if len(line.split()) == 2
               and line.split()[1] != "ERROR" and len(line.split()[1]) > 400]
    if not packets:
        return "no packet to corrupt"
    index = packets[len(packets) // 2]
    stamp, data = lines[index].split()
    frame = bytearray.fromhex(data)
    position = PAYLOAD + 32 + 8 * 10
    frame[position] ^= 0x01
    frame[-4:] = zlib.crc32(bytes(frame[:-4])).to_bytes(4, "little")
    lines[index] = "%s %s" % (stamp, frame.hex())
    with open(dump_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "line %d, byte %d flipped" % (index + 1, position)


# ----------------------------------------------------------------------------
# Core budget and builds
# ----------------------------------------------------------------------------
class Cores:
    """Cores shared by builds and simulations. Every waiter enters at once
    and becomes ready when its build is done. Among the ready waiters the
    one of highest rank goes first, so builds come before simulations and
    long simulations before short ones."""

    def __init__(self, total):
        self.total = max(1, total)
        self.free = self.total
        self.waiting = []
        self.condition = threading.Condition()

    def enter(self, count, rank, ready):
        ticket = {"count": min(count, self.total), "rank": rank, "ready": ready}
        with self.condition:
            self.waiting.append(ticket)
        return ticket

    def make_ready(self, tickets):
        with self.condition:
            for ticket in tickets:
                ticket["ready"] = True
            self.condition.notify_all()

    def leave(self, ticket):
        with self.condition:
            if ticket in self.waiting:
                self.waiting.remove(ticket)
            self.condition.notify_all()

    def take(self, ticket):
        with self.condition:
            while not ticket["ready"] or self.free < ticket["count"] or \
                    max((item for item in self.waiting if item["ready"]),
                        key=lambda item: item["rank"]) is not ticket:
                self.condition.wait()
            self.waiting.remove(ticket)
            self.free -= ticket["count"]
            self.condition.notify_all()
        return ticket["count"]

    def give(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()


class Build:
    """One Verilator binary per L, reference setting and speed grade."""

    def __init__(self, key, case, out):
        self.key = key
        scenario = case.scenario
        self.parameters = ["-GLENGTH=%d" % scenario["length"], "-GREFERENCE_X=%d" % scenario["reference_x"],
                           "-GREFERENCE_Y=%d" % scenario["reference_y"]] + GRADES[str(case.grade)]
        self.outdir = os.path.join(out, "top", key)
        self.log_path = os.path.join(out, "top", key + ".build.log")
        self.binary = None
        self.seconds = 0.0
        self.done = threading.Event()
        self.tickets = []

    def make(self, cores, jobs):
        taken = 0
        try:
            taken = cores.take(cores.enter(jobs, float("inf"), True))
            log("run.py: building %s" % self.key)
            start = time.time()
            environment = dict(os.environ, BUILD_JOBS=str(taken))
            code = run(["bash", BUILD_SCRIPT, self.outdir] + self.parameters, self.log_path, 3600,
                       environment=environment)
            self.seconds = time.time() - start
            binary = os.path.join(self.outdir, "Vtb_top")
            if code == 0 and os.access(binary, os.X_OK):
                self.binary = binary
                log("run.py: built %s in %.0f s" % (self.key, self.seconds))
            else:
                log("run.py: build of %s failed (exit %s) after %.0f s" % (self.key, code, self.seconds))
                for line in tail(self.log_path, 20):
                    log("  " + line)
        finally:
            # The simulations of this binary must be ready before its cores
            # are given back, so that they come first
            self.done.set()
            cores.make_ready(self.tickets)
            cores.give(taken)


# ----------------------------------------------------------------------------
# Steps of one case
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, expectations, out):
        self.name = name
        self.expectations = {key: value for key, value in expectations.items() if key in EXPECTATIONS}
        self.options = {key: value[0] for key, value in expectations.items()
                        if key in OPTIONS and key not in BUILD_OPTIONS}
        self.grade = expectations.get("grade", [8])[0]
        self.source = os.path.join(CASES, name + ".json")
        self.outdir = os.path.join(out, "cases", name)
        self.rundir = self.outdir
        self.scenario = None
        self.loop = None
        self.failure = None
        self.note = ""
        self.seconds = 0.0
        self.check_seconds = 0.0

    def fail(self, text):
        if self.failure is None:
            self.failure = text

    def generate(self, again=True):
        if not os.path.isfile(self.source):
            return self.fail("scenario %s missing" % os.path.relpath(self.source, ROOT))
        if again:
            shutil.rmtree(self.outdir, ignore_errors=True)
            os.makedirs(self.outdir)
            code = run([sys.executable, "-m", "model.gen_case", self.source, self.outdir],
                       os.path.join(self.outdir, "gen_case.log"), 600)
            if code != 0:
                return self.fail("gen_case failed: %s"
                                 % " ".join(tail(os.path.join(self.outdir, "gen_case.log"), 2)))
        try:
            with open(os.path.join(self.outdir, "scenario.json")) as handle:
                self.scenario = json.load(handle)
            with open(os.path.join(self.outdir, "case.args")) as handle:
                self.plusargs = handle.read().split()
        except (OSError, ValueError) as error:
            return self.fail("stimulus unreadable: %s" % error)
        bad = [argument for argument in self.plusargs if not PLUSARG.match(argument)]
        if bad or not any(argument.startswith("+samples=") for argument in self.plusargs):
            return self.fail("case.args not understood: %s" % " ".join(bad or ["no +samples"]))
        if "loop" in self.scenario:
            self.rundir = os.path.join(self.outdir, "run")
            try:
                with open(os.path.join(self.outdir, "loop.json")) as handle:
                    self.loop = json.load(handle)
                reference_x, reference_y = self.loop["reference"]
                self.plusargs += ["+loop=1",
                                  "+weight_latency=%d" % self.loop["weight_latency"],
                                  "+solver_gain=%d" % (self.loop["table_shift"] << 8 | self.loop["gain_shift"]),
                                  "+reference_beams=%d" % (reference_y << 8 | reference_x),
                                  "+phase_ps=%d" % LOOP_PHASE_PS,
                                  "+rxc_phase_ps=%d" % LOOP_RXC_PHASE_PS]
            except (OSError, ValueError, KeyError, TypeError) as error:
                return self.fail("loop.json unreadable: %s" % error)
        elif set(self.options) - set(ANY_CASE_OPTIONS):
            return self.fail("testbench settings %s given for a scenario without a loop"
                             % ", ".join(sorted(set(self.options) - set(ANY_CASE_OPTIONS))))
        elif set(self.options) & set(COMMON_PHASE_OPTIONS):
            self.plusargs += ["+phase_ps=%d" % LOOP_PHASE_PS, "+rxc_phase_ps=%d" % LOOP_RXC_PHASE_PS]
        self.plusargs += ["+%s=%d" % (key, value) for key, value in sorted(self.options.items())]

    def simulate(self, binary, timeout, extra):
        # The testbench writes its logs into its working folder
        if self.rundir != self.outdir:
            shutil.rmtree(self.rundir, ignore_errors=True)
        os.makedirs(self.rundir, exist_ok=True)
        dump = os.path.join(self.rundir, "dump.txt")
        sim_log = os.path.join(self.rundir, "sim.log")
        start = time.time()
        code = run([binary, "+dir=" + self.outdir, "+dump=" + dump] + self.plusargs + extra, sim_log,
                   timeout, cwd=self.rundir)
        self.seconds = time.time() - start
        if code is None:
            return self.fail("simulation time-out after %d s" % timeout)
        with open(sim_log) as handle:
            text = handle.read()
        if code != 0 or "tb_top: PASS" not in text:
            errors = [line for line in text.splitlines() if "ERROR" in line or "%Error" in line]
            return self.fail("simulation failed (exit %s): %s" % (code, errors[0] if errors else
                                                                  " ".join(tail(sim_log, 1))))

    def check(self, plant):
        dump = os.path.join(self.rundir, "dump.txt")
        check_log = os.path.join(self.rundir, "check.log")
        if plant:
            self.note = "planted fault, %s; " % plant_fault(dump)

        # A loop case's dump is checked with the beam frames formed in the run
        code = run([sys.executable, "-m", "model.check_dump", self.outdir, dump], check_log, 1200)
        self.note += summary_line(check_log, "check_dump:")
        problems = []
        if code != 0:
            lines = [line for line in tail(check_log, 60) if not line.startswith("check_dump:")]
            problems.append("check_dump exit %s: %s" % (code, lines[0] if lines else self.note))
        if self.loop is not None:
            loop_log = os.path.join(self.rundir, "check_loop.log")
            code = run([sys.executable, "-m", "model.check_loop", self.outdir, self.rundir], loop_log, 3600)
            self.note += "; " + summary_line(loop_log, "check_loop:")
            if code != 0:
                lines = [line for line in tail(loop_log, 80) if "FAIL" in line or "check_loop:" in line]
                problems.append("check_loop exit %s: %s" % (code, lines[0] if lines else "no output"))
        expected, summary = check_expectations(dump, self.expectations)
        self.note += "; dumps " + (summary or "none")
        problems += expected
        for value in self.expectations.get("lock_loss", []):
            losses = lock_losses(os.path.join(self.rundir, "sim.log"))
            if losses != value:
                problems.append("%s lock losses counted, %d expected"
                                % ("no" if losses is None else losses, value))
        for key, counter, first_text in (("overflow", "OVERFLOW", "overflows"),
                                         ("drop_other", "DROP_OTHER", "other drops")):
            for value in self.expectations.get(key, []):
                counts = counter_rise(os.path.join(self.rundir, "sim.log"), counter, first_text)
                if counts is None:
                    problems.append("%s not logged at lock and at the end, a rise of %d expected"
                                    % (counter, value))
                elif sum(counts) != value:
                    problems.append("%s rose by %d %d %d (beam, A, B) after lock, %d expected in all"
                                    % ((counter,) + tuple(counts) + (value,)))
        if problems:
            return self.fail("; ".join(problems))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Top-level scenarios of sc_top")
    parser.add_argument("cases", nargs="*", help="scenario names (default: tests/top/cases.list)")
    parser.add_argument("--all", action="store_true",
                        help="also the scenarios marked manual=1 (not those marked manual=2)")
    parser.add_argument("-j", "--jobs", type=int, default=6,
                        help="cores for builds and simulations, shared by the builds first, then one a simulation")
    parser.add_argument("--timeout", type=int, default=900, help="least time-out of a simulation, in seconds")
    parser.add_argument("--check-only", action="store_true",
                        help="check the dumps of the last run again, without building or simulating")
    parser.add_argument("--plant-fault", action="store_true",
                        help="corrupt one dump bit before checking, to show that the check fails")
    parser.add_argument("--out", default=OUT, help="output folder (default build/tb)")
    parser.add_argument("--latency-limit-us", type=int, default=2000,
                        help="loop latency bound of the cases that measure it")
    options = parser.parse_args()

    if options.all and options.cases:
        parser.error("--all runs the listed scenarios, name none with it")
    listed = read_list(LIST)
    level = 1 if options.all else 0
    names = options.cases or [name for name in listed if listed[name].get("manual", [0])[0] <= level]
    out = os.path.abspath(options.out)
    cases = [Case(name, listed.get(name, {}), out) for name in names]
    extra = ["+latency_limit_us=%d" % options.latency_limit_us]
    if not cases:
        log("run.py: no scenario to run")
        log("0 passed, 1 failed")
        return 1

    # One run at a time, because the builds share their directories
    os.makedirs(out, exist_ok=True)
    lock = open(os.path.join(out, "run.lock"), "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except OSError:
        log("run.py: another run holds %s" % lock.name)
        log("0 passed, %d failed" % len(cases))
        return 1

    # Tools and model
    missing = [tool for tool in ("verilator", "make", "g++") if shutil.which(tool) is None]
    if not missing:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
        if not re.match(r"^Verilator [5-9]\.", version):
            missing.append("Verilator 5 (found %s)" % (version.strip() or "nothing"))
    for module in ("gen_case", "check_dump", "check_loop"):
        if not os.path.isfile(os.path.join(ROOT, "model", module + ".py")):
            missing.append("model." + module)
    if missing:
        for case in cases:
            case.fail("missing %s" % ", ".join(missing))

    # Stimulus
    os.makedirs(os.path.join(out, "cases"), exist_ok=True)
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        list(pool.map(lambda case: case.failure or case.generate(not options.check_only), cases))

    # Each variant's simulations start as soon as its own build is done
    cores = Cores(options.jobs)
    builds = {}
    for case in cases:
        if case.failure is None and not options.check_only:
            key = variant(case)
            if key not in builds:
                builds[key] = Build(key, case, out)

    tickets = {}
    for case in cases:
        if case.failure is None:
            tickets[case.name] = cores.enter(1, case.scenario["samples"], options.check_only)
            if not options.check_only:
                builds[variant(case)].tickets.append(tickets[case.name])

    def simulate_and_check(case):
        taken = 0
        try:
            if case.failure is None and not options.check_only:
                build = builds[variant(case)]
                build.done.wait()
                if build.binary is None:
                    case.fail("build of %s failed" % build.key)
            if case.failure is None:
                taken = cores.take(tickets[case.name])
            if case.failure is None and not options.check_only:
                # Allow 2 us of simulated time a second, which a loaded machine
                # still gives
                timeout = max(options.timeout, int(case.scenario["samples"] * 3.375 / 2.0) + 600)
                case.simulate(builds[variant(case)].binary, timeout, extra)
            if case.failure is None:
                begin = time.time()
                case.check(options.plant_fault)
                case.check_seconds = time.time() - begin
        finally:
            if not taken and case.name in tickets:
                cores.leave(tickets[case.name])
            cores.give(taken)
        verdict = "FAIL" if case.failure else "PASS"
        detail = case.failure if case.failure else case.note
        log("%s %-22s %5.0f s + %4.0f s  %s" % (verdict, case.name, case.seconds, case.check_seconds, detail))

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(builds) + len(cases)) as pool:
        jobs = max(BUILD_JOBS, options.jobs // max(1, len(builds)))
        futures = [pool.submit(build.make, cores, jobs) for build in builds.values()]
        futures += [pool.submit(simulate_and_check, case) for case in cases]
        for future in futures:
            future.result()

    passed = sum(1 for case in cases if case.failure is None)
    failed = len(cases) - passed
    log("run.py: %.0f s in all" % (time.time() - start))
    log("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
