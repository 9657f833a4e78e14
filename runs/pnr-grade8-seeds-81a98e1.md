# Grade 8 release run of 81a98e1, four seeds

`make pnr-seeds` ran seeds 1 (committed), 2, 3 and 4 side by side on
`81a98e1`, the design with the 1,024-word element link FIFOs and the dump
formatter's new outstanding count (`runs/aligner-element-fifo-depth.md`).
The committed seed and seeds 2 and 4 met every clock and hold, and the
committed seed was packed. Seed 3 missed the core clock.

| Clock (MHz) | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 129.40 | 130.43 | 119.16 FAIL | 135.50 |
| sdram_core_clk | 100 | 141.46 | 122.94 | 120.58 | 123.08 |
| solver_clk | 83.33 | 126.65 | 122.99 | 122.19 | 118.86 |
| tx_word_clk | 140 | 204.83 | 197.63 | 192.20 | 196.50 |
| eth_clk | 125 | 186.43 | 179.95 | 180.51 | 188.61 |
| rgmii_rxc | 125 | 197.47 | 217.20 | 207.86 | 188.86 |
| beam_word_clk | 140 | 218.34 | 198.97 | 193.50 | 199.48 |
| elem_a_word_clk | 140 | 227.53 | 252.59 | 229.25 | 223.36 |
| elem_b_word_clk | 140 | 228.73 | 234.96 | 213.54 | 199.52 |
| Hold, worst slack (holdcheck) | | +0.394 ns | +0.394 ns | not run | +0.394 ns |

```
Committed seed passes, 2 of 3 other seeds pass
```

Synthesis gave 149 DP16KD (145 on `187f3c7`, the four more being the second
pair of each element FIFO) and 98 MULT18X18D. The placement picture of seed 1
is `pnr-grade8-seeds-81a98e1.png`. Seed 3 misses on the register bridge's
path from its fetch count through a carry chain into the register-end flag
(8.39 ns, 5.87 ns of it routing), the path that was the worst core path of
seed 1 on `187f3c7`. Seed 3 routed for about 85 minutes, against 40 to 60
for the others.

## Run before it

The run of `090bd9d`, the deeper FIFOs with the old dump formatter, failed:
seed 1 missed the core clock at 121.43 MHz on the dump formatter's path from
its section cursor through the read issue and the outstanding count's carry
chain (8.23 ns, 5.88 ns of routing), and seed 3 missed the solver and SDRAM
clocks (81.77 and 82.67 MHz) on multiplier paths with 8.8 ns of routing
between fabric registers and a MULT18X18D. Seed 2 passed (core 128.85 MHz)
and seed 4 was stopped. `81a98e1` takes the issue decision off the carry
chain; out of context `dump_path`'s core clock went from 150.29 to
172.44 MHz on seed 1.

## Crossings, pins and units

`make crossings` on seed 1 passed after `crossings.py` learnt to leave out
block RAM outputs that drive nothing (the 18-bit element FIFO blocks have
port A's outputs unloaded): 148 groups, 665 endpoints, listed in
`pnr-grade8-seeds-81a98e1-crossings.txt`. Each element FIFO's four EBRs form
one held-data group, with routed delays of 3.067 and 3.100 ns against
16 ns. `make pincheck` passed (98 port bits on 118 pins).

`make utilization` on the synthesis of `81a98e1`, which charges cells to
units by name:

| Unit | LUTs `187f3c7` | LUTs `81a98e1` | Budget | EBRs | Budget |
|---|---|---|---|---|---|
| Lane receiver, link FIFO (12) | 4,245 | 4,227 | 4,800 | 10 | 4 |
| Stream aligner and corner turn | 2,338 | 2,399 | 4,500 | 0 | 8 |
| Covariance lanes (28) | 14,163 | 14,164 | 14,600 | 112 | 112 |
| Element-reference correlator | 1,225 | 1,259 | 2,000 | 8 | 6 |
| Gain solver | 5,030 | 5,012 | 7,000 | 11 | 6 |
| Weight corrector and output link | 833 | 835 | 4,500 | 1 | 6 |
| SDRAM controller | 588 | 639 | 1,500 | 1 | 2 |
| RGMII MAC, UDP dumps, register bridge | 4,010 | 3,302 | 6,000 | 6 | 8 |
| Integration control and dump formatter | 2,464 | 3,174 | 2,500 | 0 | 4 |
| Total | 35,351 | 35,366 | 47,400 | 149 | 156 |

The total moved by 15 LUTs while the host path lost 708 and integration
control gained 710, which the name-based charging moves between syntheses.

## Sign-off on this design

| Check | Result |
|---|---|
| `make netlist-smoke` | PASS on the netlist of `81a98e1`: links locked at slot 16, `check_dump` 184 passed, 0 failed (`runs/netlist-smoke.md`, section 7) |
| `tests/top/four_state.sh` | 1 passed, 0 failed |
| `make coverage` | 96.09 % (4,331 of 4,507 lines) by the CI set of 19 scenarios, PASS |
| `make top-all` | 40 of 40 (`runs/top-scenarios-81a98e1.md`) |
| `make loop-latency` | 1.0825 to 1.0846 ms, `check_loop` 35,648 passed, 0 failed |
| `make model` | Murphi models pass, all 14 broken variants fail (model files unchanged) |

## Not checked

Grade 7 was not placed. The hold check covers register-to-register paths
only. `core_datapath` and the host path were not placed out of context
again. No ECO was made; every figure above comes from this full run.
