# Top-level scenarios on c5148dc

`make top-all` (`python3 tests/top/run.py -j 9 --all`) was run in the
working tree at `c5148dc`, the design of `187f3c7` with the four scenarios
of single frame faults at the sender timing limits, with no other work on
the machine. The two builds took 175 and 177 s, and the run 1,462 s. Of the
36 scenarios of `tests/top/cases.list` other than `loop_latency`, 33 passed.

| Scenario | Simulation + check (s) | `check_dump` passed / failed | `check_loop` passed / failed | Result |
|---|---|---|---|---|
| `solver_reset_odd_cut` | 252 + 3 | 736 / 0 | 2,620 / 0 | pass |
| `rotated_commit` | 262 + 3 | 828 / 0 | 2,757 / 0 | pass |
| `reference_move` | 275 + 3 | 828 / 0 | 2,758 / 0 | pass |
| `murphi_solver_reset_alone` | 295 + 2 | 920 / 0 | 3,093 / 0 | pass |
| `loop_link_faults` | 352 + 4 | 1,104 / 0 | 3,662 / 0 | pass |
| `murphi_core_reset_stream` | 425 + 5 | 1,288 / 0 | 4,613 / 0 | pass |
| `phy_reset_write` | 509 + 2 | 276 / 0 |  | pass |
| `murphi_no_refresh` | 269 + 2 | 736 / 0 | 2,525 / 0 | pass |
| `loop_resets` | 528 + 4 | 1,656 / 0 | 5,780 / 0 | pass |
| `murphi_host_early_load` | 254 + 2 | 736 / 0 | 2,488 / 0 | pass |
| `murphi_settle_early` | 270 + 3 | 736 / 0 | 2,508 / 0 | pass |
| `host_access` | 222 + 1 | 368 / 0 |  | pass |
| `loop_short` | 651 + 5 | 2,300 / 0 | 7,650 / 0 | pass |
| `aligner_unconfirmed_lag` | 147 + 1 | 276 / 0 |  | pass |
| `reset_each` | 470 + 1 | 456 / 0 |  | pass |
| `murphi_no_tmin` | 251 + 0 | 276 / 0 |  | pass |
| `reset_board` | 268 + 1 | 184 / 0 |  | pass |
| `aligner_half_range` | 166 + 1 | 184 / 0 |  | pass |
| `nominal` | 449 + 1 | 368 / 0 |  | pass |
| `crc_first_last` | 360 + 1 | 276 / 0 |  | pass |
| `rx_reset` | 334 + 1 | 276 / 0 |  | pass |
| `core_reset` | 325 + 1 | 184 / 0 |  | pass |
| `step_after_swap` | 201 + 1 | 184 / 0 |  | pass |
| `eth_reset` | 202 + 1 | 181 / 0 |  | pass |
| `aligner_late_step_element` | 150 + 1 | exit 1 |  | fail |
| `drift_all` | 508 + 1 | 368 / 0 |  | pass |
| `aligner_crc_before_boundary` | 142 + 1 | 184 / 0 |  | pass |
| `core_reset_write` | 280 + 1 | 184 / 0 |  | pass |
| `aligner_element_offset_b` | 92 + 0 | exit 1 |  | fail |
| `aligner_element_offset` | 97 + 0 | exit 1 |  | fail |
| `aligner_outage_lag` | 132 + 0 | 184 / 0 |  | pass |
| `aligner_late_step` | 126 + 0 | 92 / 0 |  | pass |
| `clock_stop` | 215 + 0 | 184 / 0 |  | pass |
| `sample_number_error` | 248 + 1 | 184 / 0 |  | pass |
| `sync_bit_error` | 182 + 1 | 184 / 0 |  | pass |
| `beam_lag_10us` | 300 + 1 | 184 / 0 |  | pass |

The three failures are listed misses. `aligner_late_step_element` fails on
integration 0 as on `67b8f77` (README known issue 24); its integration 1
matches. `aligner_element_offset` and `aligner_element_offset_b` pass
`overflow=0` and fail `check_dump` on integration 0, whose status carries
bit 4 from a frame discarded while the links lock (known issue 27,
`runs/aligner-waiting-links.md`).

`loop_latency` was not run again. The aligner change does not touch the path
from a boundary through the solver to the weight link that it measures.
