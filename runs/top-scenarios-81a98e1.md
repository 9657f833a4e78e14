# Top-level scenarios on 81a98e1

`make top-all` (`python3 tests/top/run.py -j 8 --all --out build/tb_all2`)
was run in the working tree at `81a98e1`, the design with the 1,024-word
element FIFOs and the dump formatter's new outstanding count, beside place
and route and the 10-ms loop run. The builds took 127 and 136 s, and the run
1,476 s. Every one of the 40 scenarios of `tests/top/cases.list` other than
`loop_latency` passed, among them the four new cases of skipped and
low-numbered frames, `aligner_late_step_element` and the two element-offset
cases, which failed `check_dump` on `c5148dc`.

| Scenario | Simulation + check (s) | `check_dump` passed / failed | `check_loop` passed / failed | Result |
|---|---|---|---|---|
| `reference_move` | 230 + 3 | 828 / 0 | 2,758 / 0 | pass |
| `rotated_commit` | 246 + 3 | 828 / 0 | 2,757 / 0 | pass |
| `murphi_solver_reset_alone` | 263 + 3 | 920 / 0 | 3,093 / 0 | pass |
| `loop_link_faults` | 324 + 3 | 1,104 / 0 | 3,662 / 0 | pass |
| `murphi_core_reset_stream` | 380 + 4 | 1,288 / 0 | 4,613 / 0 | pass |
| `phy_reset_write` | 463 + 2 | 276 / 0 |  | pass |
| `loop_resets` | 476 + 4 | 1,656 / 0 | 5,780 / 0 | pass |
| `solver_reset_odd_cut` | 246 + 2 | 736 / 0 | 2,620 / 0 | pass |
| `murphi_no_refresh` | 230 + 2 | 736 / 0 | 2,525 / 0 | pass |
| `murphi_settle_early` | 236 + 2 | 736 / 0 | 2,508 / 0 | pass |
| `murphi_host_early_load` | 242 + 3 | 736 / 0 | 2,488 / 0 | pass |
| `loop_short` | 619 + 6 | 2,300 / 0 | 7,650 / 0 | pass |
| `host_access` | 219 + 1 | 368 / 0 |  | pass |
| `aligner_unconfirmed_lag` | 163 + 1 | 276 / 0 |  | pass |
| `reset_board` | 278 + 1 | 184 / 0 |  | pass |
| `murphi_no_tmin` | 261 + 0 | 276 / 0 |  | pass |
| `reset_each` | 443 + 1 | 456 / 0 |  | pass |
| `aligner_half_range` | 145 + 0 | 184 / 0 |  | pass |
| `nominal` | 453 + 1 | 368 / 0 |  | pass |
| `drift_all` | 469 + 1 | 368 / 0 |  | pass |
| `crc_first_last` | 356 + 0 | 276 / 0 |  | pass |
| `step_after_swap` | 191 + 0 | 184 / 0 |  | pass |
| `rx_reset` | 332 + 1 | 276 / 0 |  | pass |
| `core_reset_write` | 267 + 0 | 184 / 0 |  | pass |
| `core_reset` | 287 + 0 | 184 / 0 |  | pass |
| `aligner_late_step_element` | 125 + 1 | 184 / 0 |  | pass |
| `eth_reset` | 184 + 0 | 181 / 0 |  | pass |
| `aligner_crc_before_boundary` | 126 + 1 | 184 / 0 |  | pass |
| `aligner_skip_lag` | 121 + 0 | 184 / 0 |  | pass |
| `aligner_skip_offset` | 118 + 0 | 184 / 0 |  | pass |
| `aligner_low_number_offset` | 118 + 0 | 184 / 0 |  | pass |
| `aligner_low_number_offset_b` | 112 + 0 | 184 / 0 |  | pass |
| `aligner_outage_lag` | 118 + 0 | 184 / 0 |  | pass |
| `aligner_late_step` | 116 + 0 | 92 / 0 |  | pass |
| `aligner_element_offset` | 84 + 0 | 92 / 0 |  | pass |
| `aligner_element_offset_b` | 87 + 0 | 92 / 0 |  | pass |
| `clock_stop` | 196 + 0 | 184 / 0 |  | pass |
| `sample_number_error` | 222 + 0 | 184 / 0 |  | pass |
| `sync_bit_error` | 182 + 1 | 184 / 0 |  | pass |
| `beam_lag_10us` | 281 + 0 | 184 / 0 |  | pass |

The same set on `090bd9d`, before the dump formatter change, also passed
40 of 40 (1,459 s). Not checked here: `loop_latency`, which ran on its own
(`runs/loop-latency.md`).
