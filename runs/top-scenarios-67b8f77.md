# Top-level scenarios on 67b8f77

`make top-all` (`python3 tests/top/run.py -j 9 --all`) was run on a fresh
worktree of `67b8f77`, the design of `910a1da` with the scenarios of the
aligner, weight handoff, PHY reset and core reset repairs. Place and route
of two seeds, the netlist smoke test and the loop latency run shared the
machine. The two builds took 135 and 136 s, and the run 1,161 s. Of the 32
scenarios of `tests/top/cases.list` other than `loop_latency`, 31 passed.

| Scenario | Simulation + check (s) | `check_dump` passed / failed | `check_loop` passed / failed | Result |
|---|---|---|---|---|
| `loop_short` | 587 + 5 | 2,300 / 0 | 7,650 / 0 | pass |
| `loop_resets` | 488 + 4 | 1,656 / 0 | 5,780 / 0 | pass |
| `phy_reset_write` | 465 + 1 | 276 / 0 |  | pass |
| `murphi_core_reset_stream` | 402 + 3 | 1,288 / 0 | 4,613 / 0 | pass |
| `drift_all` | 382 + 0 | 368 / 0 |  | pass |
| `reset_each` | 376 + 1 | 456 / 0 |  | pass |
| `nominal` | 371 + 0 | 368 / 0 |  | pass |
| `loop_link_faults` | 336 + 3 | 1,104 / 0 | 3,662 / 0 | pass |
| `crc_first_last` | 301 + 0 | 276 / 0 |  | pass |
| `murphi_solver_reset_alone` | 288 + 3 | 920 / 0 | 3,093 / 0 | pass |
| `rx_reset` | 287 + 0 | 276 / 0 |  | pass |
| `reference_move` | 267 + 4 | 828 / 0 | 2,758 / 0 | pass |
| `rotated_commit` | 265 + 4 | 828 / 0 | 2,757 / 0 | pass |
| `solver_reset_odd_cut` | 251 + 4 | 736 / 0 | 2,620 / 0 | pass |
| `core_reset` | 245 + 1 | 184 / 0 |  | pass |
| `beam_lag_10us` | 244 + 0 | 184 / 0 |  | pass |
| `core_reset_write` | 229 + 0 | 184 / 0 |  | pass |
| `reset_board` | 224 + 0 | 184 / 0 |  | pass |
| `murphi_no_refresh` | 212 + 2 | 736 / 0 | 2,525 / 0 | pass |
| `murphi_host_early_load` | 208 + 2 | 736 / 0 | 2,488 / 0 | pass |
| `murphi_settle_early` | 207 + 2 | 736 / 0 | 2,508 / 0 | pass |
| `murphi_no_tmin` | 204 + 0 | 276 / 0 |  | pass |
| `sample_number_error` | 192 + 0 | 184 / 0 |  | pass |
| `host_access` | 175 + 0 | 368 / 0 |  | pass |
| `step_after_swap` | 167 + 0 | 184 / 0 |  | pass |
| `clock_stop` | 159 + 0 | 184 / 0 |  | pass |
| `eth_reset` | 158 + 0 | 181 / 0 |  | pass |
| `sync_bit_error` | 154 + 0 | 184 / 0 |  | pass |
| `aligner_half_range` | 128 + 0 | 184 / 0 |  | pass |
| `aligner_late_step_element` | 114 + 0 | exit 1 |  | FAIL |
| `aligner_outage_lag` | 100 + 1 | 184 / 0 |  | pass |
| `aligner_late_step` | 99 + 0 | 92 / 0 |  | pass |

The one failure is the known miss of `aligner-rule4.md`, section 3:

```
FAIL aligner_late_step_element   114 s +    0 s  check_dump exit 1: integration 0 (B 1003) channel 0 packet 0: 128 words differ, first stream word 0 is (3331789, 0), model (3383932, 0)
```

Integration 0 of that scenario lacks samples 1155 to 1158, which the
checker's nominal timeline does not predict. Integration 1 was good, and no
other scenario lost a check. The new `check_loop` frame order check (item j
of the model README, section 7.1) ran in every loop case and passed.
