# Grade 8 release run of 2e6a80c, four seeds

`make pnr-seeds` ran seeds 1 (committed) to 4 side by side on commit
`2e6a80c`, which registers the Ethernet reset timers that failed seeds 3 and
4 of `c40bc8c` and keeps the weight link's clock running through resets.
Every clock and hold met on all four seeds (`Committed seed passes, 3 of 3
other seeds pass`), and the committed seed packed to a bitstream. Seeds 1 to
3 routed in about 25 minutes; seed 4 took 84 minutes to clear its routing
congestion on a machine shared with simulations.

| Clock (MHz) | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 136.26 | 133.42 | 140.04 | 128.49 |
| sdram_core_clk | 100 | 134.17 | 132.19 | 145.26 | 112.20 |
| solver_clk | 83.33 | 121.05 | 127.32 | 132.40 | 138.91 |
| tx_word_clk | 140 | 199.96 | 197.51 | 180.12 | 178.89 |
| eth_clk | 125 | 186.36 | 190.62 | 186.43 | 189.07 |
| rgmii_rxc | 125 | 219.64 | 219.93 | 218.87 | 205.97 |
| beam_word_clk | 140 | 206.91 | 196.31 | 235.18 | 226.30 |
| elem_a_word_clk | 140 | 203.50 | 216.78 | 209.82 | 228.21 |
| elem_b_word_clk | 140 | 238.95 | 199.56 | 214.13 | 231.27 |
| Hold, worst slack (holdcheck) | | +0.394 ns | +0.394 ns | +0.394 ns | +0.394 ns |

| Core clock (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `c40bc8c` | 127.40 | 132.31 | 124.41 FAIL | 124.61 FAIL |
| `2e6a80c` | 136.26 | 133.42 | 140.04 | 128.49 |

The design used 34,789 LUT4 (41 %), 145 DP16KD, 98 MULT18X18D and 4
EHXPLLL. The placement picture of seed 1 is `pnr-grade8-seeds-2e6a80c.png`.

## Unit utilization

From `make utilization` on the synthesized netlist, counted as in
`pnr-grade8-seeds-c40bc8c.md` (the total equals nextpnr's 34,789).

| Unit | Count | LUTs | Budget | FFs | EBRs | Budget | MULTs | Budget |
|---|---|---|---|---|---|---|---|---|
| Lane receiver, link FIFO | 12 | 4,337 | 4,800 | 3,309 | 6 | 4 | 0 | 0 |
| Stream aligner and corner turn | 1 | 1,879 | 4,500 | 1,327 | 0 | 8 | 0 | 0 |
| Covariance lanes | 28 | 14,172 | 14,600 | 19,346 | 112 | 112 | 84 | 84 |
| Element-reference correlator | 1 | 1,164 | 2,000 | 969 | 8 | 6 | 6 | 6 |
| Gain solver | 1 | 5,030 | 7,000 | 3,939 | 11 | 6 | 4 | 8 |
| Weight corrector and output link | 1 | 935 | 4,500 | 1,079 | 1 | 6 | 4 | 4 |
| SDRAM controller | 1 | 507 | 1,500 | 597 | 1 | 2 | 0 | 0 |
| RGMII MAC, UDP dumps, register bridge | 1 | 3,276 | 6,000 | 2,841 | 6 | 8 | 0 | 0 |
| Integration control and dump formatter | 1 | 3,071 | 2,500 | 2,316 | 0 | 4 | 0 | 0 |
| Clocks and resets | 1 | 272 | | 116 | 0 | | 0 | |
| Top-level glue | | 146 | | 65 | 0 | | 0 | |
| Total | | 34,789 | 47,400 | 35,904 | 145 | 156 | 98 | 102 |

## Crossings

`make crossings` on seed 1 (46 s) passed: 149 groups, 661 endpoints. The
rule for the weight link's `frame_final`, named by its source line because
synthesis renames the register, had to follow the line from 264 to 288;
without it the check fails on that group, as it must. The list is
`pnr-grade8-seeds-2e6a80c-crossings.txt`.

| Kind | Groups | Endpoints | Closest to its bound |
|---|---|---|---|
| Two-flop synchronizer | 18 | 18 | 1.424 of 8.000 ns |
| Gray pointer (rule) | 14 | 88 | 1.326 of 7.142 ns |
| Independent bits (rule) | 7 | 20 | 1.363 of 7.142 ns |
| Held data | 28 | 353 | 3.819 of 16.000 ns |
| Held data (rule) | 7 | 69 | 5.629 of 14.284 ns |
| Reset synchronizer | 60 | 92 | 3.997 of 7.142 ns |
| Reset synchronizer (rule) | 15 | 21 | 1.985 of 7.142 ns |

Not checked: the later commits (no weight set under tag 0, `6d17b6d`, and
what followed) in place and route; the crossings of seeds 2 to 4; grade 7.
