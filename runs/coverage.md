# Line coverage of the RTL by the top-level scenarios

## 1 Run

The top-level testbench was built with Verilator 5.046 and `--coverage-line`
from `acace76`, whose `rtl/`, `sim/` and `tb/` were unmodified in the working
tree. All 14 scenarios of the CI set (`tests/top/cases.list` without
`manual=`) use one variant (`L` = 300, reference beams X 0 and Y 1), so one
binary served them all. The build took 208 s with 4 jobs:

```
BUILD_JOBS=4 tb/top/build.sh build/coverage/top/L300_X0_Y1 \
    -GLENGTH=300 -GREFERENCE_X=0 -GREFERENCE_Y=1 --coverage-line
```

This is the command that `tests/coverage/drive.py` gives `build.sh`. The
scenarios then ran on that binary, four at a time:

```
tests/coverage/run.sh -j 4 --reuse-build
```

Every scenario passed its dump check, and the three loop cases their loop
check (`loop_short` with `check_loop: 7629 passed, 0 failed`). `run.py`
reported `14 passed, 0 failed` after 3,119 s, and the merged report ended
with these lines:

```
total                                 4346    4073    93.7
PASS line coverage 93.72 % against 90.00 %
run.sh: PASS
```

A line is one `DA` line of the info file that `verilator_coverage
--write-info` writes. It counts as hit when any coverage point on it was hit
in any instance, so an `if` whose two arms sit on one line counts once.

## 2 Coverage by file

The table gives the lines of each file under `rtl/` that carry coverage
points, and how many of them were hit.

| File | Lines | Hit | Percent |
|---|---:|---:|---:|
| `async_fifo.v` | 36 | 36 | 100.0 |
| `bridge_field_sync.v` | 16 | 16 | 100.0 |
| `clock_reset.v` | 10 | 10 | 100.0 |
| `core_datapath.v` | 7 | 7 | 100.0 |
| `cov_array.v` | 35 | 35 | 100.0 |
| `cov_lane.v` | 148 | 133 | 89.9 |
| `crc16.v` | 6 | 6 | 100.0 |
| `crc32.v` | 6 | 6 | 100.0 |
| `dump_formatter.v` | 280 | 264 | 94.3 |
| `eth_rx.v` | 89 | 79 | 88.8 |
| `eth_tx.v` | 80 | 76 | 95.0 |
| `frame_fifo.v` | 42 | 42 | 100.0 |
| `gain_solver.v` | 70 | 70 | 100.0 |
| `integration_control.v` | 294 | 284 | 96.6 |
| `lane_deskew.v` | 45 | 45 | 100.0 |
| `lane_rx.v` | 167 | 161 | 96.4 |
| `link_fifo.v` | 90 | 90 | 100.0 |
| `link_rx.v` | 173 | 173 | 100.0 |
| `mdio_master.v` | 45 | 17 | 37.8 |
| `pair_schedule.vh` | 36 | 0 | 0.0 |
| `ref_correlator.v` | 143 | 143 | 100.0 |
| `reg_bridge.v` | 445 | 414 | 93.0 |
| `reg_file.v` | 267 | 246 | 92.1 |
| `reset_sync.v` | 4 | 4 | 100.0 |
| `rgmii_rx.v` | 9 | 9 | 100.0 |
| `sc_top.v` | 21 | 21 | 100.0 |
| `sdram_ctrl.v` | 302 | 278 | 92.1 |
| `sdram_dq_pad.v` | 4 | 4 | 100.0 |
| `sdram_host_port.v` | 53 | 31 | 58.5 |
| `solver_divider.v` | 20 | 20 | 100.0 |
| `solver_engine.v` | 552 | 520 | 94.2 |
| `solver_round.v` | 18 | 18 | 100.0 |
| `solver_stream.v` | 77 | 74 | 96.1 |
| `solver_table.v` | 8 | 8 | 100.0 |
| `stream_aligner.v` | 371 | 365 | 98.4 |
| `sync_bit.v` | 7 | 7 | 100.0 |
| `vector_broadcast.v` | 80 | 77 | 96.2 |
| `weight_corrector.v` | 132 | 131 | 99.2 |
| `weight_frame_buffer.v` | 7 | 7 | 100.0 |
| `weight_link_tx.v` | 151 | 146 | 96.7 |
| Total | 4,346 | 4,073 | 93.72 |

`dump_path.v`, `registered_multiplier.v` and `rgmii_tx.v` hold only
instances and continuous assignments, which line coverage does not
instrument, and no module instantiates `event_sync.v`. These four files carry
no point and are not in the total.

## 3 Uncovered lines

The ten files with the most uncovered lines hold 235 of the 273. The table
names what those lines do, from the annotated sources in
`build/coverage/annotate`.

| File | Uncovered | Kind of line |
|---|---:|---|
| `pair_schedule.vh` | 36 | Constant functions, evaluated only during elaboration |
| `solver_engine.v` | 32 | Saturation of the step and the quotient, stream reset during a copy or a stream, unexpected frames in the correlation stream, skipped groups, state-machine default |
| `reg_bridge.v` | 31 | ARP request and reply, drop of short and non-UDP frames, malformed requests, SDRAM-window accesses and their refusal, state-machine defaults |
| `mdio_master.v` | 28 | The whole MDIO frame, no scenario issues an MDIO command |
| `sdram_ctrl.v` | 24 | Host read and write, precharge for a host row, stream stop |
| `sdram_host_port.v` | 22 | The request and acknowledge handshake, no scenario accesses the SDRAM window |
| `reg_file.v` | 21 | `LENGTH` write and its clamp, MDIO command, the eight MAC, IP and port registers, eth_rx reset timer |
| `dump_formatter.v` | 16 | Dump cut, header-only packet and frame loss in a write-side reset |
| `cov_lane.v` | 15 | Constant function `late_row`, evaluated only during elaboration |
| `eth_rx.v` | 10 | `RX_ER` and bad preamble bytes |

Note that 51 of the uncovered lines (`pair_schedule.vh` and `late_row` in
`cov_lane.v`) can never execute in simulation. Without them the figure would
be 4,073 of 4,295 lines (94.83 %). The rest are host features that no
scenario of the CI set uses (MDIO, ARP, the SDRAM window, the network
registers, `LENGTH`), error paths (`RX_ER`, malformed requests, dump cut,
saturation) and unreachable defaults. Of the scenarios, only `reset_each`
schedules an eth_rx reset, which starts the uncovered timer, and it is not in
the CI set.

## 4 Slowdown

The same scenarios ran without coverage at the same time on the same machine
in a `make top-all` run of `f4df278`, whose `rtl/`, `sim/`, `tb/`, `model/`
and `tests/top/` are identical to those of `acace76`. Times are simulation
wall times, from the creation of `sim.log` to its last write. The machine's
load average was 10 to 13 on 15 cores.

| Scenario | Without coverage | With coverage | Ratio |
|---|---:|---:|---:|
| `aligner_half_range` | 240 s | 420 s | 1.75 |
| `beam_lag_10us` | 396 s | 937 s | 2.37 |
| `clock_stop` | 291 s | 583 s | 2.00 |
| `core_reset` | 442 s | 836 s | 1.89 |
| `crc_first_last` | 525 s | 948 s | 1.81 |
| `eth_reset` | 288 s | 597 s | 2.07 |
| `loop_short` | 941 s | 1,738 s | 1.85 |
| `reference_move` | 395 s | 725 s | 1.84 |
| `reset_board` | 398 s | 716 s | 1.80 |
| `rotated_commit` | 406 s | 670 s | 1.65 |
| `rx_reset` | 512 s | 896 s | 1.75 |
| `sample_number_error` | 355 s | 765 s | 2.15 |
| `step_after_swap` | 308 s | 562 s | 1.82 |
| `sync_bit_error` | 248 s | 579 s | 2.33 |
| Sum | 5,745 s | 10,972 s | 1.91 |

The coverage build itself took 208 s with 4 jobs. The ratio of single runs
varies with the load, which was not held equal between the two runs.

## 5 Checks of the script

With the threshold above the total, the report fails:

```
$ tests/coverage/run.sh --report-only --threshold 95
FAIL line coverage 93.72 % against 95.00 %
run.sh: FAIL
```

On scratch copies the report also failed, with exit 1, on a missing and on
an empty `coverage.dat` of a loop case, on a truncated point line, on a file
with one point fewer than the others, on an unreadable `DA` line and on a
record left open in the info file, on a `verilator_coverage` missing beside
`verilator` and on one of another version (the Debian 5.032 package in
`/usr/bin`). `run.sh` failed on a scenario that does not exist, and the
driver failed with `--check-only --plant-fault` on a copy of `reset_board`.

## 6 Not run

The scenarios marked `manual=` were not run (`nominal`, `reset_each`,
`drift_all`, `loop_link_faults`, `loop_resets`, the six Murphi cases and
`loop_latency`), nor the unit testbenches, whose coverage is not merged.
The CI set was run with `--reuse-build` on the binary above. `run.sh` with
its own build was run on `sync_bit_error` alone into `build/coverage/e2e`.
It built in 250 s, the scenario passed in 542 s, and the report failed at
79.31 % against 90 %, as expected of one scenario. Code that the 72-beam, 28-lane build
does not elaborate carries no point and is not counted, for example the
parameter check of `cov_array.v` and the code under `ifdef SYNTHESIS`. The
figure therefore holds for this build only, and no 36-lane or 74-beam build
was measured.

## 7 Run of 35de170

`make coverage` (`tests/coverage/run.sh -j 4`) was run on a fresh worktree
of `35de170`, the design of `910a1da` with the CI set of 17 scenarios
(`host_access`, `aligner_outage_lag` and `aligner_late_step` added since
section 1). The build took 175 s and the scenarios 2,396 s, and every one
passed its checks (`loop_short` with `check_loop: 7650 passed, 0 failed`).

```
total                                 4425    4250    96.0
PASS line coverage 96.05 % against 90.00 %
run.sh: PASS
```

| File | Lines | Hit `acace76` | Hit `35de170` |
|---|---|---|---|
| `mdio_master.v` | 45 | 17 (37.8 %) | 45 (100.0 %) |
| `sdram_host_port.v` | 53 | 31 (58.5 %) | 50 (94.3 %) |
| `reg_file.v` | 267, now 303 | 246 (92.1 %) | 300 (99.0 %) |
| `stream_aligner.v` | 371, now 382 | 365 (98.4 %) | 376 (98.4 %) |
| `weight_corrector.v` | 132, now 139 | 131 (99.2 %) | 138 (99.3 %) |
| Total | 4,346, now 4,425 | 4,073 (93.72 %) | 4,250 (96.05 %) |

The gains in `mdio_master.v`, `sdram_host_port.v` and `reg_file.v` come
from `host_access`. The manual scenarios and the unit testbenches are still
not counted. `clock_reset.v` has 17 of 20 lines hit (85.0 %), because no
scenario of the CI set writes `CONTROL` bit 16, so the PHY reset count is
covered only by `phy_reset_write`, which runs with `make top-all`.

## 8 Run of 187f3c7

`make coverage` on `187f3c7`, with the aligner's rules 1, 2 and 5 and
`aligner_crc_before_boundary` added to the CI set (18 runs merged), passed:
4,325 of 4,501 lines, 96.09 %. `stream_aligner.v` has 451 of 458 lines hit
(98.5 %). The manual scenarios and the unit testbenches are still not
counted.

## 9 Run of 81a98e1

`make coverage` on `81a98e1`, with the 1,024-word element FIFOs, the rule-5
wait for an unread record, the dump formatter's new outstanding count and
`aligner_skip_lag` added to the CI set (19 runs merged), passed: 4,331 of
4,507 lines, 96.09 %. `stream_aligner.v` has 455 of 462 lines hit (98.5 %),
`link_fifo.v` 90 of 90 and `dump_formatter.v` 266 of 282 (94.3 %). Every
scenario of the set passed its checks. The manual scenarios and the unit
testbenches are not counted.

## 10 Run of aeb55ee

`make coverage` on `aeb55ee`, with the correlator's second channel per cycle
for grade 7, the held loop disable and the bridge's header check without the
end-around add, and the same CI set of 19 scenarios, passed: 4,337 of 4,516
lines, 96.04 %. `ref_correlator.v` has 145 of 145 lines hit, because its
two-channel lines are the same source lines as the one-channel ones, and
`integration_control.v` 303 of 316 (95.9 %). The grade-7 build, the manual
scenarios and the unit testbenches are not counted, so the two-channel
branches of the correlator are counted as hit by the grade-8 build alone.
