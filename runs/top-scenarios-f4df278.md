# Top-level scenarios on f4df278

`make top-all` (`python3 tests/top/run.py --all`, here with `-j 7`) was run
on a fresh worktree of `f4df278`, the design of `c512a4d` with the
testbench speed changes of `sim-speed.md` and the host status check of
`check_loop`. Two other jobs of up to four cores each shared the machine
(load average 8 to 13 on 15 cores). The build took 91 s and the run
1,945 s. Every scenario of `tests/top/cases.list` except `loop_latency`
passed, which is 25 of 25.

| Scenario | Simulation + check (s) | `check_dump` passed / failed | `check_loop` passed / failed | Result |
|---|---|---|---|---|
| `loop_short` | 942 + 11 | 2,300 / 0 | 7,629 / 0 | pass |
| `loop_resets` | 793 + 8 | 1,656 / 0 | 5,767 / 0 | pass |
| `drift_all` | 704 + 1 | 368 / 0 |  | pass |
| `nominal` | 656 + 2 | 368 / 0 |  | pass |
| `reset_each` | 617 + 1 | 456 / 0 |  | pass |
| `murphi_core_reset_stream` | 595 + 6 | 1,288 / 0 | 4,608 / 0 | pass |
| `crc_first_last` | 525 + 1 | 276 / 0 |  | pass |
| `rx_reset` | 512 + 1 | 276 / 0 |  | pass |
| `loop_link_faults` | 485 + 6 | 1,104 / 0 | 3,656 / 0 | pass |
| `murphi_solver_reset_alone` | 455 + 4 | 920 / 0 | 3,089 / 0 | pass |
| `core_reset` | 442 + 1 | 184 / 0 |  | pass |
| `rotated_commit` | 406 + 4 | 828 / 0 | 2,753 / 0 | pass |
| `reset_board` | 398 + 1 | 184 / 0 |  | pass |
| `reference_move` | 396 + 5 | 828 / 0 | 2,754 / 0 | pass |
| `beam_lag_10us` | 396 + 0 | 184 / 0 |  | pass |
| `murphi_no_tmin` | 387 + 1 | 276 / 0 |  | pass |
| `sample_number_error` | 355 + 1 | 184 / 0 |  | pass |
| `murphi_no_refresh` | 344 + 4 | 736 / 0 | 2,522 / 0 | pass |
| `murphi_settle_early` | 339 + 4 | 736 / 0 | 2,504 / 0 | pass |
| `murphi_host_early_load` | 333 + 4 | 736 / 0 | 2,485 / 0 | pass |
| `step_after_swap` | 308 + 1 | 184 / 0 |  | pass |
| `clock_stop` | 291 + 1 | 184 / 0 |  | pass |
| `eth_reset` | 288 + 1 | 181 / 0 |  | pass |
| `sync_bit_error` | 248 + 1 | 184 / 0 |  | pass |
| `aligner_half_range` | 240 + 1 | 184 / 0 |  | pass |

Against the run of `43a38c4` (`top-scenarios-43a38c4.md`), `loop_resets`
now passes as simulated, not only on a re-check of its folder. It had
passed the same way on `6ad5071` (`python3 tests/top/run.py loop_resets`,
1,123 s of simulation, `check_dump` 1,656 and `check_loop` 5,767 passed,
none failed). `murphi_core_reset_stream` passes with the testbench's count
of sets sent taken from the last core reset. `loop_short` runs at `L` = 300
and solves integrations 5 to 24. The `check_loop` counts of the loop cases
grew by the host write statuses that the checker now compares with the
table lock (`murphi_host_early_load`: two refused writes, one done).

Not run here: `loop_latency` (`loop-latency.md`, run of `6ad5071`) and the
four-state Icarus run, which CI runs.
