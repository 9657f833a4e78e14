# sutherlin-cal

FPGA image of the calibration board of a phased-array-feed beamformer, in
Verilog for the Lattice LFE5U-85F in CABGA554, speed grade 8 first and grade 7
from the same source. The board receives beams and element snapshots of four
coarse channels on three 4-lane 560-Mb/s LVDS links, accumulates the 72-beam
covariance in 28 covariance lanes, correlates every element against the
reference beam of its polarization, solves for per-element gain corrections,
applies them to the base weight set held in SDRAM and streams the corrected
weights out on a fourth LVDS link. Dumps and the host's register and SDRAM
access use gigabit RGMII.

The design is described in `doc/specification.rst`, its ports, pins and
registers in `doc/interface.rst` and `doc/pinout.rst`, the review findings
in `doc/design_review.rst`, the comparison of the I/O cell models with the
vendor's in `doc/cell_behaviour.rst`, and the clock crossing check in
`doc/crossings.rst`.

## Test command

```
make test
```

runs the whole CI suite (`tests/run_all.sh`) and ends with one line
`N passed, M failed`. `.ci/run` installs the Python packages (and Debian's
FPGA tools where the image lacks them) and then calls `make test`.

| Check | Command | What it does |
|---|---|---|
| lint | `make lint` | Verilator `-Wall` on the whole RTL, two define sets and the grade-7 parameters |
| model | `python3 -m pytest -q model/tests` | Bit-exact model, loop model with resets and commits, dump and loop checkers, aligner rule |
| pair_schedule | `tests/pair_schedule.sh` | Every pair covered once for 72/28, 72/36, 74/37 |
| unit_cov | `tb/unit/cov_run.sh` | Covariance lane and array against a testbench reference |
| unit_rx | `tb/unit/link_rx_run.sh` | Link receiver at bit level with skew, ppm, errors, resets, sync errors, both DELAYF models |
| unit_core | `python3 tb/unit/core_run.py` | Aligner rules 1 to 5 against record arrival times, broadcast, correlator, integration control, correlation stream, settling and tag 0; a grade-7 build with two correlator channels a cycle, clean links at 320 cycles a sample, and a loop disable inside a dispatch wait |
| unit_loop_disable | `python3 tb/unit/loop_disable_run.py` | Integration control alone in Icarus: a loop disable of 1, 30 and 300 cycles at every cycle of an anchor, accumulate, boundary and dispatch wait, with and without a commit armed |
| unit_reg | `tb/unit/reg_file_run.sh` | Register map, shadows and commit, tag wrap, table lock, solver accesses, Ethernet reset timers, MDIO, counters |
| unit_solver | `python3 tb/unit/solver_run.py` | Gain solver bit for bit against `model/solver.py`, aborts, refresh, handoff resets |
| unit_weight | `python3 tb/unit/weight_run.py` | Weight corrector and link at bit level against the model, warm-up, stalls, resets with the clock running |
| unit_sdram | `python3 tb/unit/sdram_run.py` | SDRAM model self-test on 31 planted violations, controller and host port against it |
| unit_host | `tb/unit/host_run.sh` | RGMII receive, ARP, register bridge with replay, MDIO, responses beside dumps |
| unit_dump | `tb/unit/dump_run.sh` | Dump formatter, frame FIFO, MAC and RGMII |
| hold | `scripts/flow/hold_cases.sh` | Hold checker fails the planted fabric-clock case and passes the clean one |
| crossings | `scripts/flow/crossing_cases.sh` | Crossing checker passes the clean case and fails the planted unsynchronized bus and five bad inputs |
| pincheck | `make pincheck` | Every port pinned, banks and standards, 13 bad LPFs rejected |
| clockcheck | `make clockcheck` | LPF clocks against the specification's clock table |
| four_state | `tests/top/four_state.sh` | Icarus run of the top level with an Icarus host model, no unknown output after reset |
| top | `python3 tests/top/run.py -j 9` | Top-level testbench against the model: the scenarios of `tests/top/cases.list` not marked manual, `loop_short` among them |
| mutation | `python3 scripts/mutation.py run ...` | Planted faults of `tests/mutants.csv` must each be caught |
| build | `make ci-build` | Whole-design synthesis, then nextpnr-ecp5 `--pack-only` against the LPF |

## Make targets

| Target | Result |
|---|---|
| `make lint` | Lint |
| `make synth` | `build/full/grade$(SPEED)/synth.json`; fails on an ABC abort |
| `make ci-build` | Synthesis and packing, as in CI |
| `make pnr` | Place and route at the seed in `scripts/flow/pnr_seed`, no allow-fail option, with SDF |
| `make pack` | Bitstream of the committed seed under `build/full/` |
| `make pnr-seeds` | Release run: the committed seed and three others side by side, timing and hold table, packs the committed seed; passes when the committed seed and one other pass |
| `make holdcheck` | Hold slacks of a routed run from nextpnr's SDF |
| `make crossings` | Crossing list of a routed run, classified and bounded, against `tests/cases/crossings/sc_top.rules` |
| `make utilization` | Each unit's LUTs, flip-flops, EBRs and multipliers against its budget |
| `make top-all` | Every top-level scenario except `loop_latency`, the manual ones included |
| `make coverage` | Line coverage of `rtl/` by the CI set of scenarios, against 90 % |
| `make netlist-smoke` | The smoke scenario on the synthesized netlist (`SC_NETLIST` build of `tb_top`), outside CI, about 30 minutes |
| `make loop-latency` | The 10-ms loop in Verilator, latency and `check_loop` on 10 integrations |
| `make release` | All of the above full-size results from the committed files, and `make model` |
| `make pincheck`, `make clockcheck` | Constraint checks |
| `make model` | Murphi models and their broken variants (outside CI, about 7 minutes) |
| `make test` | The CI suite |

`SPEED=7` selects grade 7 and `SEED=n` another seed. A stage is redone when
the content of its inputs changes.

## Status

The table gives where each target of the first release stands. Figures
name the commit and run record they come from.

| Target | State | Figure and source |
|---|---|---|
| Specification, interface, review table, cell behaviour, crossings | Written | `doc/` |
| Bit-exact model with pytest suite, closed loop, resets and commits | Met | 802 model tests pass in the CI dry run of `bc9ffa6` (`runs/ci-dry-run.md`) |
| Solver convergence figures from quantized samples, both polarizations | From the model | `runs/convergence.md`, specification section 10.6 |
| Murphi models | Pass, every broken variant caught; the message model holds rules 1, 2 and 5 of the aligner with records read whole and rule 4 with the run restart, whose lead exception its scaled limits never reach (known issues 7 and 24) | `runs/murphi-messages.md`, sections 12 and 13 (`make -C formal model` on the model of `2f6e723`, run again on `2faff79` with the same result), `runs/aligner-rule4.md`, `runs/murphi-lane-pipeline.md` |
| Murphi counterexamples as tests | Nine of nine cases pass at the top level | `runs/murphi-messages.md`, section 10; the six `murphi_*` scenarios again in `make top-all` on `aeb55ee` (`runs/top-scenarios-aeb55ee.md`) |
| Unit testbenches of every unit | Pass | CI dry run of `bc9ffa6` (`runs/ci-dry-run.md`) |
| Registers, SDRAM window, commit, gain readback and MDIO through the RGMII pins | Met at the top level: commit and gain readback in the loop cases, registers, SDRAM window writes with their refusal, MDIO and ARP in `host_access`, which passes again in `make top-all` on `aeb55ee`; the loop cases still load their base sets through the SDRAM model's backdoor (known issue 4) | `tb/top/README.rst`, sections 3 and 4; `runs/host-access.md`, `runs/top-scenarios-aeb55ee.md` |
| Top-level testbench against the model, every scenario | Met: 42 of 42 scenarios pass with `make top-all` on `aeb55ee`, the grade-7 `grade7_clean` and `loop_toggle_commit` among them. The CI set of 19 passes in the CI dry run of `bc9ffa6` | `runs/top-scenarios-aeb55ee.md`, `runs/ci-dry-run.md` |
| Link FIFOs after a single bad, skipped or misnumbered frame at every sender timing of specification section 3.2 | Met at grade 8 on `aeb55ee`, where every `aligner_*` case passes again in `make top-all`: no frame discarded after one to three bad frames, a frame numbered high or low, a skipped frame on a lagging link or a step of every link, with the beam 9.5 to 10 us late or one element link 10 us ahead; ten records of element FIFO keep 13.5 us after one fault by the section 5 derivation (known issue 27) | `runs/aligner-element-fifo-depth.md`, `runs/aligner-waiting-links.md`; `aligner_crc_before_boundary` and `aligner_skip_lag` (CI), the other `aligner_*` cases (`make top-all`, `runs/top-scenarios-aeb55ee.md`) |
| Closed loop at the top level, bit-exact with the model | Met on grade 8: `loop_short` (20 solved integrations at L = 300, `check_loop` 7,650 passed, 0 failed), `loop_link_faults`, `loop_resets` (solver, SDRAM and weight-link resets), `solver_reset_odd_cut`, `reference_move` and `rotated_commit` pass with no failure, every set in frame order, on `aeb55ee`; no loop case runs on grade 7 (known issue 10) | `runs/top-scenarios-aeb55ee.md` |
| 2-ms loop latency at 10-ms integrations | Met on `aeb55ee`, 1.0825 to 1.0846 ms on 10 integrations, `check_loop` 35,648 passed, 0 failed | `runs/loop-latency.md`, run of `aeb55ee` |
| Pin plan with every port pinned, banks and standards | Met: 98 port bits on 118 pins | `make pincheck` on `aeb55ee` (`runs/pnr-grade8-seeds-aeb55ee.md`), `doc/pinout.rst` |
| Every clock and hold met on grade 8, committed seed and one other | Met on `aeb55ee` on the committed seed 1 and seeds 2 and 3: every clock (core 130.99, 131.96 and 136.59 MHz) and hold (worst +0.394 ns), bitstream packed; seed 4 misses the core clock at 118.53 MHz on the beam link FIFO's flush path into the aligner (known issue 26); no ECO | `runs/pnr-grade8-seeds-aeb55ee.md` |
| Clock crossings listed, synchronized and bounded | Met on seed 1 of `aeb55ee`: 148 groups, 665 endpoints, with the rules of known issue 6 | `runs/pnr-grade8-seeds-aeb55ee.md`, `runs/pnr-grade8-seeds-aeb55ee-crossings.txt` |
| Unit budgets | Over on EBRs in the link FIFOs, correlator and solver, and on LUTs of integration control with the dump formatter by the name-based count of `aeb55ee` (known issue 5); grade-7 unit budgets not set (known issue 28) | `runs/pnr-grade8-seeds-aeb55ee.md` |
| Timing budget of every external interface, assumed figures marked | Written for SDRAM, RGMII receive, RGMII transmit and the weight link output; RGMII transmit misses by 0.1 ns on its second nibble (known issue 23), the others have positive margins | Specification, sections 15.16 to 15.18 and 16.4 |
| Grade-7 build, 74-beam build | Grade 7 synthesized on `a7ccc67` (189 of 208 EBRs, 128 of 156 multipliers) and simulated on clean links on `aeb55ee` (`grade7_clean`, core unit `throughput_320`), not placed and routed; 74 beams not run (known issue 10) | `runs/grade7-correlator-loop-disable.md` |
| Line coverage of the RTL by the testbench, 90 % | Met by the top-level CI set alone: 96.04 % (4,337 of 4,516 lines); unit testbenches and manual scenarios not counted | `runs/coverage.md`, section 10, `make coverage` on `aeb55ee` |
| Smoke test on the synthesized netlist | Passes: links lock, the grid anchors and `check_dump` passes 184 of 184 | `runs/netlist-smoke.md`, section 8, run of `aeb55ee` |
| Four-state run in Icarus, no unknown output after reset | Passes on `aeb55ee` (`tests/top/four_state.sh`, 1 passed) | `runs/pnr-grade8-seeds-aeb55ee.md`, known issue 18 |
| CI within 20 minutes | Met in the dry run of `bc9ffa6`: 21 of 21 checks in 958 s (16.0 min) beside one nextpnr process, the top-level check ending with `loop_short` (744 s of simulation); 711 s on `6d7100a`, 1,145 s on `cbf57e1` on a busier machine (known issue 1) | `runs/ci-dry-run.md`; speed changes in `runs/sim-speed.md` |

## Known issues

Every missed target, failing test, skipped check and part not yet built is
listed here.

1. CI took 958 s in the dry run of `bc9ffa6`, beside one nextpnr
   process, 711 s in that of `6d7100a` and 672 s in that of `35de170`, but
   1,145 s, only 55 s inside 20 minutes, in the dry run of `cbf57e1` on a
   busier machine, with `loop_short` (541 to 922 s of simulation) setting
   the time. A slower or busier CI machine can push it over, because
   `loop_short` cannot be split and must run in CI.
2. The top-level cases use one RXC phase in the loop cases, on the Ethernet
   PLL's grid, and one common sender phase there, to save simulation time;
   the other scenarios cover other phases and drift. `nominal`,
   `reset_each`, `drift_all`, `loop_link_faults`, `loop_resets`,
   `solver_reset_odd_cut`, `phy_reset_write`, `core_reset_write`,
   `aligner_late_step_element`, `aligner_unconfirmed_lag`, the
   element-offset cases of the aligner (`aligner_element_offset`,
   `aligner_element_offset_b`, `aligner_skip_offset`,
   `aligner_low_number_offset`, `aligner_low_number_offset_b`), the
   Murphi cases and the grade-7 cases `grade7_clean` and
   `loop_toggle_commit` run with `make top-all`, not in CI, to keep the CI
   time; a grade-7 case in CI would add a second build that takes cores
   from the one `loop_short` waits for. The grade-7 correlator and the
   loop disable are in CI through the core unit bench and
   `tb/unit/loop_disable_run.py`.
3. The loop checker's check of host write statuses places a write's
   execution within 11 us before its response and accepts either status
   within its tolerance of a lock change. No run exercises status 1 (target
   domain in reset) at the top level.
4. The loop cases load both base sets through the SDRAM model's backdoor
   before the board reset ends, because 54,144 words a set through the
   bridge would add milliseconds to every loop run. `host_access` writes,
   refuses and reads back a 64-word block of the SDRAM window through the
   pins, but no full base set is loaded that way at the top level, and
   SDRAM writes are not expressible as scenario host actions.
5. Unit budgets missed (`runs/pnr-grade8-seeds-aeb55ee.md`): link FIFOs 10
   EBRs against the lane receivers' 4, because each element link FIFO takes
   four to hold ten records (specification, section 5), correlator 8
   against 6 (the plan's figure), gain solver 11 against 6, because two `h`
   banks, committed and working gains, the corrections in force and two
   handoff buffers each need their own. The device total is 149 EBRs
   against the budget's 156. `make utilization` charges cells to units by
   name, and syntheses of nearly the same design charged 4,218 to 4,883
   LUTs to the lane receivers (budget 4,800) and 2,464 to 3,174 to
   integration control with the dump formatter (budget 2,500), while their
   totals stayed within 140 LUTs; on `aeb55ee` these are 4,344 and 3,106,
   the latter over, with a total of 35,378 against 35,366 on `81a98e1`.
   Where the moving cells come from was not traced. Single covariance lanes
   take 530 to 677 LUTs against 521, while the 28-lane array is within its
   14,600.
6. The crossing check accepts multi-bit synchronizers only where a rule
   names them Gray-coded or independent, and Gray coding itself is not
   proven. One rule names a register by its source line
   (`<weight_link_tx.v:288>`), because synthesis renames it, and must follow
   the line when the file changes (the check fails on a rule that matches
   nothing). Pin-to-register paths and clock-tree skew are not analysed for
   hold or crossings.
7. A link stepped far ahead of or behind the others for good has no sample
   released until the others follow the step (specification, section 5).
   The Murphi message model holds rule 4 with a lead limit of 2 and a run
   limit of 3 on sample numbers modulo 6, where the lead exception and its
   run restart are never reached (`runs/murphi-messages.md`, sections 11
   and 12, and `runs/aligner-rule4.md`), so they are checked only by the
   model, unit and top-level tests. The livelock after an outage shows only with the
   link FIFO timing of `model/aligner_timing.py` or on the device, not in
   the model's nominal receive timeline.
8. An SDRAM-domain reset leaves an open row open past `tRAS` max through the
   200-us re-initialization, so that row's contents are not guaranteed and
   the host must reload the base sets (specification, section 16.3). While a
   reader takes a word every cycle, a host SDRAM access waited up to 158 us
   in the unit test. The DQ output enable flop is not in the I/O cell.
9. The RGMII receive margin of 0.4 ns holds only if the clock-tree insertion
   delay to the input cells is matched, which the design does not do with a
   delay cell; only 1000 Mb/s is received.
10. Grade 7 was not placed and routed, and the 74-beam build was not run.
    A synthesis of `a7ccc67` with the grade-7 parameters takes 189 DP16KD of
    208 and 128 MULT18X18D of 156. Out of context the grade-7 core data
    path with two correlator channels a cycle reached 133.35 and 129.05 MHz
    against 127 MHz (95 MHz required), and the Ethernet clock earlier
    reached 157 to 159 MHz against the 167-MHz target, through the frame
    FIFO's unregistered EBR output (`runs/grade7-correlator-loop-disable.md`).
    At the top level grade 7 is simulated only by `grade7_clean` and
    `loop_toggle_commit`, with lags up to 1.4 us. No loop case runs on
    grade 7, because `model/runlog.py`, the settling time of tag 0 in
    `model/settle.py`, the stall limit of `model/loop.py` and the freeing
    delay of `model/aligner_timing.py` take the 125-MHz figures. The
    broadcaster takes 307 of the 320.0 cycles of a fast time sample at
    95 MHz, so a sample held up by one period takes 25 samples to catch up
    (specification, section 6.3), and the 95-MHz residency of section 5 is
    measured on clean links in the core unit testbench only, not at a
    10-us lag.
11. The DELAYF direction latch and limit rule and the tap step differ between
    the project's and the vendor's simulation models and are unconfirmed on
    silicon; the eye scan works under both (`doc/cell_behaviour.rst`).
12. A gain readback during a solve returns old or new gains per element.
13. If the SDRAM stalls a set for longer than a keep-alive period, a
    keep-alive frame goes out between two frames of the set; the specification
    says the beamformer ignores it, which is assumed, not checked against a
    beamformer.
14. The dump checker only bounds status bits 1, 2, 4 and 6 inside a
    disturbance window, and assumes a relock within 200 time samples.
15. The model's ideal-device emulator still sends a cut dump's last packet
    whole, while the RTL mostly ends a cut dump with a header-only packet.
    The checker accepts both. The emulator does not follow core or board
    resets in loop cases.
16. A dump of a bank while it accumulates returns wrong data without a flag.
    Integration control keeps the dump 256 cycles behind the last vector to
    avoid it.
17. The out-of-context run of the gain solver uses the heap placer, because
    the static placer did not converge on it.
18. The four-state run sees keep-alive frames only, because no set is sent
    under tag 0, so the corrected weights of a set are not checked for
    unknown values in Icarus. The unknown values seen there before came from
    an earlier testbench that left the base sets unloaded.
19. The top-level testbench checks the solver and SDRAM accesses after a
    domain reset at the earliest point a bridge request can reach them, not
    in the first core cycle after the reset, because a request through the
    pins cannot arrive sooner.
20. Line coverage counts the top-level CI set only (`runs/coverage.md`,
    section 7, run of `35de170`). The unit testbenches and the manual
    scenarios are not counted, so the PHY reset count of `clock_reset.v`,
    exercised only by `phy_reset_write`, is not covered there, and a line
    counts as covered when any point on it was hit.
21. The netlist smoke test runs one scenario with no loop and no reset
    events, zero-delay and two-state, and leaves out the testbench checks
    that read signals inside the design (listed in `runs/netlist-smoke.md`).
    In the run of `1c27d82` its weight link frames started one 140-MHz word
    clock (7.14 ns) earlier than in the RTL run, with the same contents; the
    cause was not looked into, and the frame times of the runs of `67b8f77`
    were not compared. The block RAM of the weight frame buffer, written 36 and read 18
    bits wide, is simulated only there, with a model of the smoke test's
    own, because the RTL simulation uses a behavioural memory for it.
22. `tests/netlist/DP16KD_R18.v` repeats the ports and much of
    `sim/DP16KD.v`, and `tests/netlist/prepare.py` edits a copy of the
    netlist, because `sim/DP16KD.v` models neither the blocks read 18 bits
    wide (the weight frame buffer and the element FIFOs) nor the clock
    select and zero INITVAL parameters that Yosys writes. Extending
    `sim/DP16KD.v` would remove both. `tb/top/host_port_icarus.sv`
    still repeats most of `tb/top/host_port.sv` for Icarus.
23. The RGMII transmit budget (specification, section 15.17) misses by
    0.1 ns on the second nibble of each clock cycle with its assumed
    figures, and keeps +0.1 ns on the first. The 4-ns nibble leaves 2 ns on
    each side of the TXC edge, RGMII v2.0 takes 1 ns of each, and the
    output skew, PLL phase error and board mismatch that the SDRAM budget
    assumes take 0.9 ns before the duty-cycle distortion of the falling
    edges adds 0.2 ns. The figures are not confirmed against the device
    data sheet or a board. The weight link output keeps 0.097 ns of its
    +-0.2 UI, also on assumed figures (section 15.18).
24. No test reaches the aligner's limit of seven records taken from one
    link and not yet freed, and no test has more than five samples in
    flight, so the flush bound of 2,100 core cycles (specification,
    section 4.3) is checked against waits of up to 1,647 cycles only. The
    core unit case `exception_peek` tells the rule-5 wait for an unread
    record apart by drop timing alone, because the same records are
    dropped either way. The Murphi message model takes a record as read
    once it is complete and keeps its scaled limits, so it covers neither
    that wait nor `B` = 13 and `R` = 10.
25. The PHY reset of `CONTROL` bit 16 holds `phy_reset_n` low for 2^21 + 1
    core cycles. Its read-back, its restart by a second write and a write
    of 0 are checked only by the register-file bench, because the host
    cannot reach the board during the reset. A request answered while a
    PHY reset waits can lose its response in that reset, which no run
    exercises. `phy_reset_write` relies on `L` = 329 and no ppm offset to
    keep the dumps whole at both reset edges. The weight handoff scenario
    reaches the odd cut through a refresh set at a boundary, not by
    disabling and enabling the loop, because the model does not follow
    `CONTROL` bit 0 (`runs/control-resets-weight-cut.md`).
26. Out of context (`runs/pnr-grade8-seeds-910a1da.md`), `core_datapath`
    reaches 155.47 MHz against the 167-MHz target a third above 125 MHz and
    was not placed out of context again; `stream_aligner` alone reaches
    186.50 and 190.15 MHz and `dump_path`'s core clock 172.44 MHz on
    `81a98e1` (`runs/aligner-element-fifo-depth.md`), one seed each for the
    latter. In the first full run of the deeper FIFOs (`090bd9d`) seed 1
    missed the core clock in the dump formatter, which `81a98e1` mended, and
    seed 3 missed the solver and SDRAM clocks on multiplier paths with
    8.8 ns of routing between fabric registers and a MULT18X18D placed far
    from them; those multipliers do not use the block's own registers, so
    any seed can repeat it. In the release run of `81a98e1` seed 3 missed
    the core clock at 119.16 MHz on the register bridge's path from its
    fetch count into the register-end flag (8.39 ns, 5.87 ns of it
    routing), and in the stopped run of `a7ccc67` seed 4 missed it at
    122.56 MHz through the bridge's header-sum carry chain, which
    `aeb55ee` took off that path. In the release run of `aeb55ee` seed 4
    misses the core clock at 118.53 MHz on a path from the beam link FIFO's
    read-side flush flag, placed beside the receiver, through 2.71 ns of
    routing into the aligner's decision (8.44 ns, 6.42 ns of it routing),
    which was not mended (`runs/pnr-grade8-seeds-aeb55ee.md`). Out of
    context the grade-7 `core_datapath` reached 133.35 and 129.05 MHz at
    127 MHz. `scripts/ooc_weight.sh` fails because nextpnr
    reports no core clock for the weight path, on `d9d73c0` as on the
    current design, and the cause was not looked into. No ECO scripts or
    patches exist; every layout figure comes from the full place and route
    of `aeb55ee`. `sc_top.v` compares the response FIFO's free count with a
    literal 64, the depth that `dump_path.v` sets by its own address width,
    so the two must change together.
27. A single fault delays the release of later samples by at most one
    sample period (specification, section 5), and the ten records of an
    element FIFO keep 13.5 us after it; the residency figures behind this
    were measured on one clean run without ppm offsets
    (`runs/aligner-waiting-links.md`) and two or more faults in a row on one
    link add a period each. With `R` = 10 a record 2^31 from the others
    costs ten drops of the trailing links for every leading record dropped,
    so `aligner_half_range` runs 810 samples to close and dump its
    integration 1, and after a late step back of one element link that the
    others follow 25 samples later, releases resume six samples later than
    with five records (slot 142 against 136 in the timing model). The low-numbered cases of the model's
    timing tests pass with five-record FIFOs too, because its release hold
    does not reproduce the device's 0.1 us. The core unit bench reference
    does not model the aligner being held up by back-pressure or a flush
    pause, the Murphi model has no broken variant for rules 1, 2 and 5 and
    reaches the floor of a jump back only in a scratch copy
    (`runs/murphi-messages.md`, section 12.3), and a step of one link that
    the others follow later still waits for its own next record. The
    crossing check leaves out block RAM outputs that drive nothing; its
    error for a block read on both ports was not tried on such a netlist.
28. With two correlator channels a cycle the top-level scenario
    `loop_toggle_commit` places its 2-us loop disable in IDLE, so only the
    core unit case `loop_toggle_dispatch` and `tb/unit/loop_disable_run.py`
    place a disable inside a DISPATCH wait. The sweep drives integration
    control alone with the links locked, releases only, the dump and
    stream idle, a 16-cycle dump delay, `cfg_solve_enable` high from reset
    and no timer expiry, arms its commit one cycle before the disable, and
    takes 30- and 300-cycle disables at every fifth cycle only; it cannot
    see at the ports whether a sample released before the disable was
    accumulated. The core bench's pace check and the DISPATCH trigger read
    signals inside the correlator and integration control by name. The
    grade-7 unit budgets were not set: the correlator takes 16 EBRs and 12
    multipliers there against the 12 and 9 of the plan, and `make
    utilization` has no grade-7 lane count.
