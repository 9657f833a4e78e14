# Grade 8 release run of c512a4d, four seeds

`make pnr-seeds` ran seeds 1 (committed) to 4 side by side on commit
`c512a4d`, the design of this landing: no weight set under tag 0, the
aligner's lead rule for records 2^31 apart, and the aligner's hold driven
from each port. All four seeds met every clock and hold, so the release
rule holds (the committed seed and at least one other). Seed 2 routed for
about 80 minutes on a machine shared with simulations.

| Clock (MHz) | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 127.88 | 132.24 | 140.15 | 137.51 |
| sdram_core_clk | 100 | 141.12 | 117.66 | 137.51 | 152.74 |
| solver_clk | 83.33 | 122.23 | 123.96 | 131.77 | 121.70 |
| tx_word_clk | 140 | 199.96 | 183.05 | 181.19 | 198.81 |
| eth_clk | 125 | 185.91 | 192.23 | 187.20 | 179.18 |
| rgmii_rxc | 125 | 204.29 | 209.29 | 211.01 | 220.56 |
| beam_word_clk | 140 | 234.25 | 215.15 | 209.47 | 196.89 |
| elem_a_word_clk | 140 | 221.39 | 214.13 | 225.99 | 214.96 |
| elem_b_word_clk | 140 | 240.33 | 229.57 | 224.87 | 236.13 |
| Hold, worst slack (holdcheck) | | +0.394 ns | +0.394 ns | +0.394 ns | +0.317 ns |

The design used 34,846 LUT4 (41 %), 145 DP16KD, 98 MULT18X18D and 4
EHXPLLL. The placement picture of seed 1 is `pnr-grade8-seeds-c512a4d.png`.

## Cause and fix of the failure before it

The run of the commit before, `ffed2f7`, with the aligner's lead rule in
its first form, missed the core clock on seed 1 at 123.05 MHz:

```
Info:   clk-to-q  0.40  0.40 Source rx_beam.fifo.rd_flush_TRELLIS_FF_Q.Q
Info:    routing  2.81  3.20 Net beam_fifo_flush (25,56) -> (74,45)
Info:    routing  2.13  7.83 Net datapath.aligner.taking[0] (73,45) -> (32,47)
Info: 1.48 ns logic, 6.65 ns routing      (8.13 ns)
```

The beam FIFO's flush went to the aligner's decision in the middle of the
device, and the decision came back to the hold register beside the FIFO.
`c512a4d` takes the hold from the port's own current record outside a
flush, which covers every record the rules can take, so the path is gone.
That run was stopped after seed 1 and not recorded further. On seed 1 of
`c512a4d` the worst core path starts at the configuration tag and ends in
the register file's table lock (7.82 ns, 6.34 ns of it routing).

| Core clock (MHz), seed 1 | `2e6a80c` | `ffed2f7` | `c512a4d` |
|---|---|---|---|
| core_clk | 136.26 | 123.05 FAIL | 127.88 |

## Unit utilization

From `make utilization` on the synthesized netlist (total equal to
nextpnr's 34,846).

| Unit | Count | LUTs | Budget | FFs | EBRs | Budget | MULTs | Budget |
|---|---|---|---|---|---|---|---|---|
| Lane receiver, link FIFO | 12 | 4,338 | 4,800 | 3,312 | 6 | 4 | 0 | 0 |
| Stream aligner and corner turn | 1 | 2,001 | 4,500 | 1,389 | 0 | 8 | 0 | 0 |
| Covariance lanes | 28 | 14,164 | 14,600 | 19,346 | 112 | 112 | 84 | 84 |
| Element-reference correlator | 1 | 1,187 | 2,000 | 970 | 8 | 6 | 6 | 6 |
| Gain solver | 1 | 5,041 | 7,000 | 3,966 | 11 | 6 | 4 | 8 |
| Weight corrector and output link | 1 | 883 | 4,500 | 1,049 | 1 | 6 | 4 | 4 |
| SDRAM controller | 1 | 604 | 1,500 | 632 | 1 | 2 | 0 | 0 |
| RGMII MAC, UDP dumps, register bridge | 1 | 3,373 | 6,000 | 2,913 | 6 | 8 | 0 | 0 |
| Integration control and dump formatter | 1 | 2,948 | 2,500 | 2,258 | 0 | 4 | 0 | 0 |
| Clocks and resets | 1 | 158 | | 67 | 0 | | 0 | |
| Top-level glue | | 149 | | 45 | 0 | | 0 | |
| Total | | 34,846 | 47,400 | 35,947 | 145 | 156 | 98 | 102 |

## Crossings

`make crossings` on seed 1 passed: 147 groups, 661 endpoints. The list is
`pnr-grade8-seeds-c512a4d-crossings.txt`.

| Kind | Groups | Endpoints | Closest to its bound |
|---|---|---|---|
| Two-flop synchronizer | 18 | 18 | 1.656 of 8.000 ns |
| Gray pointer (rule) | 14 | 88 | 1.417 of 8.000 ns |
| Independent bits (rule) | 7 | 20 | 1.411 of 7.142 ns |
| Held data | 26 | 353 | 3.824 of 16.000 ns |
| Held data (rule) | 7 | 69 | 5.740 of 14.284 ns |
| Reset synchronizer | 60 | 92 | 4.763 of 7.142 ns |
| Reset synchronizer (rule) | 15 | 21 | 2.138 of 7.142 ns |

Not checked: the crossings of seeds 2 to 4; grade 7.
