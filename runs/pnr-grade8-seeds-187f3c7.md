# Grade 8 release run of 187f3c7, five seeds

`make pnr-seeds OTHER_SEEDS="2 3 5 6"` ran seeds 1 (committed), 2, 3, 5 and
6 side by side on `187f3c7`, the design with the aligner's rules 1, 2 and 5
of `runs/aligner-waiting-links.md`. The committed seed and seeds 2 and 3 met
every clock and hold, and the committed seed was packed. Seeds 5 and 6
missed the core clock.

| Clock (MHz) | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| core_clk | 125 | 128.19 | 128.19 | 132.33 | 117.21 FAIL | 120.92 FAIL |
| sdram_core_clk | 100 | 128.87 | 134.35 | 123.96 | 149.28 | 102.94 |
| solver_clk | 83.33 | 137.06 | 131.22 | 126.06 | 135.03 | 123.87 |
| tx_word_clk | 140 | 195.96 | 190.69 | 183.92 | 176.62 | 184.57 |
| eth_clk | 125 | 182.75 | 175.78 | 186.43 | 179.37 | 183.12 |
| rgmii_rxc | 125 | 198.14 | 202.55 | 178.60 | 200.52 | 201.01 |
| beam_word_clk | 140 | 204.04 | 196.04 | 179.44 | 194.82 | 197.98 |
| elem_a_word_clk | 140 | 197.82 | 197.75 | 212.31 | 224.57 | 196.04 |
| elem_b_word_clk | 140 | 229.31 | 202.63 | 210.04 | 204.37 | 227.58 |
| Hold, worst slack (holdcheck) | | +0.394 ns | +0.394 ns | +0.394 ns | not run | not run |

nextpnr placed 38,040 TRELLIS_COMB, 36,163 TRELLIS_FF, 145 DP16KD and 98
MULT18X18D. The placement picture of seed 1 is `pnr-grade8-seeds-187f3c7.png`.
On seed 1 the worst core path runs from the register bridge's fetch count
into its register-end flag (7.80 ns). Seeds 5 and 6 miss on the same path
inside the dump formatter, from its section cursor through the outstanding
count into `read_correlator` (8.53 and 8.27 ns, about 6 ns of it routing),
which is where seed 4 of an earlier run of `98d9646` missed at 122.59 MHz.
The dump formatter did not change; no core path of the aligner is among the
worst on any seed.

## Runs before it

The run of `3456a79` was stopped while routing, after `stream_aligner`
alone reached only 159.11 and 155.09 MHz out of context. The run of
`98d9646`, with rule 2 on a registered plan, met the core clock on seed 2
(130.92 MHz) and missed it on seed 4 (122.59 MHz, dump formatter); its
seeds 1 and 3 were stopped after two later fixes (a flush clears the
confirmed-jump flag, and the flag loop has its own index).

## Crossings, pins and units

`make crossings` on seed 1 passed: 148 groups, 661 endpoints, listed in
`pnr-grade8-seeds-187f3c7-crossings.txt`. Against `910a1da` (150 groups)
only the renamed address registers of the solver's `h` table differ; the
endpoint count is the same. `make pincheck` passed (98 port bits on 118
pins).

`make utilization` gives 35,351 LUT4 against 35,021 on `910a1da`. It
charges cells to units by name, so the units move more than the total.

| Unit | LUTs `910a1da` | LUTs `187f3c7` | Budget | EBRs | Budget |
|---|---|---|---|---|---|
| Lane receiver, link FIFO (12) | 5,001 | 4,245 | 4,800 | 6 | 4 |
| Stream aligner and corner turn | 1,854 | 2,338 | 4,500 | 0 | 8 |
| Covariance lanes (28) | 14,178 | 14,163 | 14,600 | 112 | 112 |
| Element-reference correlator | 1,175 | 1,225 | 2,000 | 8 | 6 |
| Gain solver | 5,036 | 5,030 | 7,000 | 11 | 6 |
| Weight corrector and output link | 890 | 833 | 4,500 | 1 | 6 |
| SDRAM controller | 605 | 588 | 1,500 | 1 | 2 |
| RGMII MAC, UDP dumps, register bridge | 3,416 | 4,010 | 6,000 | 6 | 8 |
| Integration control and dump formatter | 2,538 | 2,464 | 2,500 | 0 | 4 |
| Total | 35,021 | 35,351 | 47,400 | 145 | 156 |

Three syntheses of nearly the same aligner, `8fd4911`, `98d9646` and
`187f3c7`, charged 4,218, 4,883 and 4,245 LUTs to the lane receivers and
3,053, 2,577 and 2,464 to integration control, while their totals stayed
within 140 LUTs of each other.

## Sign-off on this design

| Check | Result |
|---|---|
| `make netlist-smoke` | PASS on the netlist of `187f3c7`: links locked at slot 16, `check_dump` 184 passed, 0 failed (synthesis 135 s, build 820 s, simulation 460 s) |
| `tests/top/four_state.sh` | 1 passed, 0 failed |
| `make coverage` | 96.09 % (4,325 of 4,501 lines) by the CI set of 18 scenarios, PASS |
| `stream_aligner` out of context, seeds 1 and 2 | 183.89 and 186.08 MHz on `ff34727` (logic of `187f3c7`) |

## Not checked

Grade 7 was not placed. The hold check covers register-to-register paths
only. `core_datapath` and the host path were not placed out of context
again. No ECO was made; every figure above comes from this full run.
