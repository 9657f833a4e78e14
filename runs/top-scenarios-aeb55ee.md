# Top-level scenarios on aeb55ee

`make top-all` (`python3 tests/top/run.py -j 6 --all --out build/tb_all`)
was run in the working tree at `aeb55ee`, the design with two correlator
channels a cycle on grade 7, the held loop disable and the bridge's header
check without the end-around add, beside place and route and the netlist
smoke test. The three builds (`L300_X0_Y1`, `L329_X0_Y1` and the grade-7
`L400_X0_Y1_G7`) took 398 to 414 s side by side, and the run 2,176 s. Every
one of the 42 scenarios other than `loop_latency` passed, among them the two
new grade-7 cases `grade7_clean` and `loop_toggle_commit`.

| Scenario | Simulation + check (s) | `check_dump` passed / failed | `check_loop` passed / failed | Result |
|---|---|---|---|---|
| `murphi_solver_reset_alone` | 261 + 3 | 920 / 0 | 3,093 / 0 | pass |
| `loop_link_faults` | 325 + 4 | 1,104 / 0 | 3,662 / 0 | pass |
| `murphi_core_reset_stream` | 380 + 5 | 1,288 / 0 | 4,613 / 0 | pass |
| `phy_reset_write` | 443 + 1 | 276 / 0 |  | pass |
| `loop_resets` | 462 + 4 | 1,656 / 0 | 5,780 / 0 | pass |
| `reference_move` | 264 + 3 | 828 / 0 | 2,758 / 0 | pass |
| `rotated_commit` | 227 + 3 | 828 / 0 | 2,757 / 0 | pass |
| `loop_short` | 591 + 7 | 2,300 / 0 | 7,650 / 0 | pass |
| `solver_reset_odd_cut` | 237 + 2 | 736 / 0 | 2,620 / 0 | pass |
| `murphi_settle_early` | 224 + 3 | 736 / 0 | 2,508 / 0 | pass |
| `murphi_no_refresh` | 244 + 3 | 736 / 0 | 2,525 / 0 | pass |
| `murphi_host_early_load` | 218 + 3 | 736 / 0 | 2,488 / 0 | pass |
| `host_access` | 213 + 1 | 368 / 0 |  | pass |
| `grade7_clean` | 165 + 0 | 184 / 0 |  | pass |
| `reset_board` | 232 + 1 | 184 / 0 |  | pass |
| `reset_each` | 428 + 1 | 456 / 0 |  | pass |
| `aligner_unconfirmed_lag` | 137 + 0 | 276 / 0 |  | pass |
| `murphi_no_tmin` | 210 + 1 | 276 / 0 |  | pass |
| `nominal` | 433 + 1 | 368 / 0 |  | pass |
| `drift_all` | 419 + 1 | 368 / 0 |  | pass |
| `loop_toggle_commit` | 115 + 0 | 92 / 0 |  | pass |
| `aligner_half_range` | 146 + 1 | 184 / 0 |  | pass |
| `rx_reset` | 296 + 1 | 276 / 0 |  | pass |
| `step_after_swap` | 188 + 1 | 184 / 0 |  | pass |
| `crc_first_last` | 322 + 1 | 276 / 0 |  | pass |
| `eth_reset` | 168 + 0 | 181 / 0 |  | pass |
| `core_reset` | 274 + 0 | 184 / 0 |  | pass |
| `core_reset_write` | 260 + 0 | 184 / 0 |  | pass |
| `aligner_late_step_element` | 115 + 1 | 184 / 0 |  | pass |
| `aligner_crc_before_boundary` | 116 + 1 | 184 / 0 |  | pass |
| `aligner_skip_lag` | 125 + 1 | 184 / 0 |  | pass |
| `aligner_skip_offset` | 122 + 0 | 184 / 0 |  | pass |
| `aligner_low_number_offset` | 114 + 1 | 184 / 0 |  | pass |
| `aligner_low_number_offset_b` | 116 + 1 | 184 / 0 |  | pass |
| `aligner_outage_lag` | 129 + 1 | 184 / 0 |  | pass |
| `aligner_late_step` | 132 + 1 | 92 / 0 |  | pass |
| `clock_stop` | 214 + 1 | 184 / 0 |  | pass |
| `sample_number_error` | 256 + 0 | 184 / 0 |  | pass |
| `aligner_element_offset` | 94 + 0 | 92 / 0 |  | pass |
| `aligner_element_offset_b` | 91 + 0 | 92 / 0 |  | pass |
| `sync_bit_error` | 202 + 1 | 184 / 0 |  | pass |
| `beam_lag_10us` | 326 + 1 | 184 / 0 |  | pass |

`grade7_clean` read `OVERFLOW` and `DROP_OTHER` 0, 0, 0 both when the links
were first seen locked and at the end, with 1,037 samples released. In
`loop_toggle_commit` the loop enable was low for 202 core cycles, all in
IDLE, and the refresh set was counted 848 us after the enable. This
scenario therefore no longer places the disable inside a DISPATCH wait,
which only the core unit case `loop_toggle_dispatch` and
`tb/unit/loop_disable_run.py` do.
