# Top-level scenarios on the rules of this landing

Two runs of `tests/top/run.py` set the CI list of `tests/top/cases.list`:
`--all -j 9` on the working tree between `ffed2f7` and `43a38c4` (design of
`ffed2f7`, builds 398 and 405 s, 2,184 s wall), and the CI set on
`c512a4d` (builds 454 and 459 s, 2,213 s wall). Both shared the machine
with place and route and other simulations (load 12 to 18), so the times
are upper figures. A scenario was marked manual when build, simulation and
check went over 1,200 s; `loop_short` stays in CI because the loop must run
there.

| Scenario | Set | `--all` run (s) | CI-set run (s) | Result |
|---|---|---|---|---|
| `loop_short` | CI | 1682 + 13 | 1743 + 13 | pass, check_loop 8,880 / 0 |
| `nominal` | manual | 950 + 1 | | pass |
| `drift_all` | manual | 959 + 1 | | pass |
| `reset_each` | manual | 928 + 1 | | pass |
| `crc_first_last` | CI | 755 + 1 | 771 + 1 | pass |
| `loop_link_faults` | manual | 797 + 5 | | pass |
| `loop_resets` | manual | 1137 + 9 | | fail, check_loop 16 failures |
| `rx_reset` | CI | 706 | 694 | pass |
| `beam_lag_10us` | CI | 630 | 664 | pass |
| `core_reset` | CI | 638 | 616 | pass |
| `reference_move` | CI | 599 + 4 | 624 + 5 | pass |
| `rotated_commit` | CI | 601 + 5 | 608 + 4 | pass |
| `reset_board` | CI | 561 | 598 | pass |
| `sample_number_error` | CI | 511 | 552 | pass |
| `sync_bit_error` | CI | 414 | 465 | pass |
| `eth_reset` | CI | 427 | 441 | pass |
| `clock_stop` | CI | 443 | 433 | pass |
| `step_after_swap` | CI | 432 | 428 | pass |
| `aligner_half_range` | CI | 317 | | pass |

`loop_resets` failed because the first SDRAM reset left rows open in two
banks while the checker left out one row per reset; with the checker of
`ed62367` the same run folder gives 5,767 passed, 0 failed. The scenario was
not simulated again. The CI dry run of `43a38c4` (`ci-dry-run.md`) ran the
CI set with the design of `c512a4d` and passed all 14.

Not run here: `loop_latency` and the `murphi_*` scenarios (run on `0a9dadb`,
`murphi-messages.md`, section 10). `--threads 4` in Verilator gave no gain
(85 s against 83 s for 1.5 ms simulated).
