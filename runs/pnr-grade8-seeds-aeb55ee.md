# Grade 8 release run of aeb55ee, four seeds

`make pnr-seeds` ran seeds 1 (committed), 2, 3 and 4 side by side on
`aeb55ee`: the correlator with a second channel a cycle on grade 7 only, so
the grade-8 netlist keeps one, the loop disable held until integration
control acts on it, and the register bridge's header check without the
end-around add (`runs/grade7-correlator-loop-disable.md`). The committed
seed and seeds 2 and 3 met every clock and hold, and the committed seed was
packed. Seed 4 missed the core clock. Seed 3 routed for about 140 minutes,
against 75 for seeds 1 and 2, with the coverage and loop latency runs
beside it.

| Clock (MHz) | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 130.99 | 131.96 | 136.59 | 118.53 FAIL |
| sdram_core_clk | 100 | 140.11 | 121.98 | 134.54 | 129.80 |
| solver_clk | 83.33 | 126.98 | 137.85 | 129.32 | 124.36 |
| tx_word_clk | 140 | 184.71 | 193.24 | 186.32 | 206.83 |
| eth_clk | 125 | 187.16 | 178.35 | 189.25 | 165.10 |
| rgmii_rxc | 125 | 205.00 | 191.83 | 180.73 | 195.08 |
| beam_word_clk | 140 | 176.43 | 174.86 | 186.53 | 192.57 |
| elem_a_word_clk | 140 | 205.00 | 195.62 | 191.35 | 205.30 |
| elem_b_word_clk | 140 | 220.12 | 242.48 | 237.76 | 235.02 |
| Hold, worst slack (holdcheck) | | +0.394 ns | +0.394 ns | +0.394 ns | +0.394 ns |

```
Committed seed passes, 2 of 3 other seeds pass
```

Synthesis gave 149 DP16KD and 98 MULT18X18D, as on `81a98e1`. The
placement picture of seed 1 is `pnr-grade8-seeds-aeb55ee.png`. Seed 4
misses on a path from the beam link FIFO's read-side flush flag, placed
beside the receiver at the left edge, through 2.71 ns of routing into the
aligner's decision logic (8.44 ns in all, 6.42 ns of it routing). The
aligner did not change in this design, so any seed can repeat it.

## Run before it

The run of `a7ccc67`, the first form of the change, was stopped when a
review of that design found the one-cycle disable of review row R-34. By
then seeds 2 and 3 had met every clock (core 132.63 and 128.34 MHz), seed 1
was still routing, and seed 4 missed the core clock at 122.56 MHz on a path
from the register bridge's folded IPv4 header sum through its end-around
carry chain and the request decision (8.16 ns, 5.52 ns of routing).
`aeb55ee` compares the folded sum with 0x0FFFF and 0x1FFFE instead, which
is the same test over all 2^17 values and takes the carry chain off that
path.

## Crossings, pins and units

`make crossings` on seed 1 passed: 148 groups, 665 endpoints, listed in
`pnr-grade8-seeds-aeb55ee-crossings.txt`, the same groups as on `81a98e1`.
`make pincheck` passed (98 port bits on 118 pins).

`make utilization` on the synthesis of `aeb55ee`, which charges cells to
units by name:

| Unit | LUTs `81a98e1` | LUTs `aeb55ee` | Budget | EBRs | Budget | MULTs | Budget |
|---|---|---|---|---|---|---|---|
| Lane receiver, link FIFO (12) | 4,227 | 4,344 | 4,800 | 10 | 4 | 0 | 0 |
| Stream aligner and corner turn | 2,399 | 2,296 | 4,500 | 0 | 8 | 0 | 0 |
| Covariance lanes (28) | 14,164 | 14,168 | 14,600 | 112 | 112 | 84 | 84 |
| Element-reference correlator | 1,259 | 1,241 | 2,000 | 8 | 6 | 6 | 6 |
| Gain solver | 5,012 | 5,031 | 7,000 | 11 | 6 | 4 | 8 |
| Weight corrector and output link | 835 | 832 | 4,500 | 1 | 6 | 4 | 4 |
| SDRAM controller | 639 | 631 | 1,500 | 1 | 2 | 0 | 0 |
| RGMII MAC, UDP dumps, register bridge | 3,302 | 3,272 | 6,000 | 6 | 8 | 0 | 0 |
| Integration control and dump formatter | 3,174 | 3,106 | 2,500 | 0 | 4 | 0 | 0 |
| Total | 35,366 | 35,378 | 47,400 | 149 | 156 | 98 | 102 |

## Sign-off on this design

| Check | Result |
|---|---|
| `make netlist-smoke` | PASS on the netlist of `aeb55ee`: links locked at slot 16, `check_dump` 184 passed, 0 failed (`runs/netlist-smoke.md`, section 8) |
| `tests/top/four_state.sh` | 1 passed, 0 failed (315 s) |
| `make coverage` | 96.04 % (4,337 of 4,516 lines) by the CI set of 19 scenarios, PASS (`runs/coverage.md`, section 10) |
| `make top-all` | 42 of 42 (`runs/top-scenarios-aeb55ee.md`) |
| `make loop-latency` | 1.0825 to 1.0846 ms, `check_loop` 35,648 passed, 0 failed |
| `make model` | Not run again; the Murphi models and `formal/` did not change |

## Not checked

Grade 7 was not placed and routed. The hold check covers
register-to-register paths only. No ECO was made; every figure above comes
from this full run.
