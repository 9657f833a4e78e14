# Grade 8 release run of c40bc8c, four seeds

`make pnr-seeds` ran the committed seed 1 and seeds 2, 3 and 4 side by side
on commit `c40bc8c` (yosys 0.69, nextpnr-ecp5 0.11.1, `--placer static`, no
allow-fail option), 24 to 47 minutes each on a shared machine. The
committed seed and seed 2 met every clock, so the release rule holds on
this commit (`Committed seed passes, 1 of 3 other seeds pass`). Hold passed
on all four seeds, and the committed seed packed to a bitstream.

| Clock (MHz) | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 127.40 | 132.31 | 124.41 FAIL | 124.61 FAIL |
| sdram_core_clk | 100 | 140.25 | 128.11 | 138.10 | 134.66 |
| solver_clk | 83.33 | 125.27 | 126.33 | 137.16 | 129.99 |
| tx_word_clk | 140 | 181.49 | 183.86 | 183.82 | 193.54 |
| eth_clk | 125 | 190.51 | 190.62 | 189.79 | 186.57 |
| rgmii_rxc | 125 | 223.06 | 230.57 | 227.43 | 221.98 |
| beam_word_clk | 140 | 217.34 | 209.12 | 217.20 | 230.63 |
| elem_a_word_clk | 140 | 219.64 | 182.48 | 224.27 | 204.37 |
| elem_b_word_clk | 140 | 248.32 | 234.58 | 246.06 | 230.41 |
| Hold, worst slack (holdcheck) | | +0.394 ns | +0.394 ns | +0.394 ns | +0.394 ns |

The design used 34,738 LUT4 (41 %), 145 DP16KD, 98 MULT18X18D and 4
EHXPLLL. The placement picture of seed 1 is `pnr-grade8-seeds-c40bc8c.png`.
Hold was checked by hand with `scripts/holdcheck.py` on seeds 3 and 4,
because `pnr_seeds.sh` skips it when nextpnr exits with a timing failure.

## Cause of the two failing seeds

Seeds 3 and 4 fail on the same new path, from the register file's
registered word address through the CONTROL decode to the Ethernet reset
timers, which the placer put beside the reset synchronizers near the
Ethernet PLL:

```
Info:   clk-to-q  0.40  0.40 Source registers.word_TRELLIS_FF_Q_3.Q
Info:    routing  1.63  6.90 Net registers.take_..._LUT4_D_Z[1] (78,25) -> (104,27)
Info: 1.65 ns logic, 6.37 ns routing      (seed 4, 8.02 ns)
```

`c9b3e0c` registers the timers' start and their outputs, so the decode, the
counters and the synchronizers are separate one-cycle paths. That commit
was not placed in this run. On seeds 1 and 2 the worst core paths are the
correlator's issue logic (7.85 ns, 6.55 ns of it routing) and the dump
formatter's flag counters.

## Unit utilization

`scripts/flow/unit_utilization.py` counts the cells of the synthesized
netlist by the `sc_top` instance they came from, with a CCU2C as two LUTs
and a distributed-RAM cell as six, the count nextpnr reports (its total,
34,738, equals nextpnr's). The budgets are those of the requirements' unit
table.

| Unit | Count | LUTs | Budget | FFs | EBRs | Budget | MULTs | Budget |
|---|---|---|---|---|---|---|---|---|
| Lane receiver, link FIFO | 12 | 4,313 | 4,800 | 3,309 | 6 | 4 | 0 | 0 |
| Stream aligner and corner turn | 1 | 1,866 | 4,500 | 1,323 | 0 | 8 | 0 | 0 |
| Covariance lanes | 28 | 14,165 | 14,600 | 19,346 | 112 | 112 | 84 | 84 |
| Element-reference correlator | 1 | 1,195 | 2,000 | 978 | 8 | 6 | 6 | 6 |
| Gain solver | 1 | 5,108 | 7,000 | 3,966 | 11 | 6 | 4 | 8 |
| Weight corrector and output link | 1 | 875 | 4,500 | 1,057 | 1 | 6 | 4 | 4 |
| SDRAM controller | 1 | 544 | 1,500 | 617 | 1 | 2 | 0 | 0 |
| RGMII MAC, UDP dumps, register bridge | 1 | 3,400 | 6,000 | 2,902 | 6 | 8 | 0 | 0 |
| Integration control and dump formatter | 1 | 2,939 | 2,500 | 2,265 | 0 | 4 | 0 | 0 |
| Clocks and resets | 1 | 158 | | 91 | 0 | | 0 | |
| Top-level glue | | 175 | | 43 | 0 | | 0 | |
| Total | | 34,738 | 47,400 | 35,897 | 145 | 156 | 98 | 102 |

Over budget: the link FIFOs' EBRs (6 against the lane receivers' 4), the
correlator's EBRs (8 against 6, the plan's figure), the solver's EBRs (11
against 6) and the integration control with the dump formatter (2,939 LUTs
against 2,500, of which the register file's 352 are counted with the
bridge). The solver uses 4 multipliers of its 8.

## Crossings

`scripts/crossings.py` with `tests/cases/crossings/sc_top.rules` on the
routed seed 1 (38 s) listed every path between two clock roots and passed:
148 groups, 661 endpoints, each of a known kind and within its bound. The
list of the later run of `2e6a80c` is kept in
`pnr-grade8-seeds-2e6a80c-crossings.txt`.

| Kind | Groups | Endpoints | Closest to its bound |
|---|---|---|---|
| Two-flop synchronizer | 18 | 18 | 1.575 of 7.142 ns |
| Gray pointer (rule) | 14 | 88 | 1.315 of 7.142 ns |
| Independent bits (rule) | 7 | 20 | 1.351 of 7.142 ns |
| Held data | 27 | 353 | 3.825 of 16.000 ns |
| Held data (rule) | 7 | 69 | 6.495 of 14.284 ns |
| Reset synchronizer | 60 | 92 | 4.273 of 7.142 ns |
| Reset synchronizer (rule) | 15 | 21 | 2.275 of 7.142 ns |

Not checked: the crossings of seeds 2 to 4; that the fields under the held
data rules stay constant (by the handshake rule, not by simulation); Gray
coding itself; grade 7.
