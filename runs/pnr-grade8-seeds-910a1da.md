# Grade 8 release run of 910a1da, four seeds

`make pnr-seeds` ran seeds 1 (committed) to 4 side by side on `910a1da`,
the design with the aligner's new rule 4, the weight corrector's half after
a cut, the core and PHY resets of `CONTROL` after the response, and the two
timing repairs below. All four seeds met every clock and hold, and the
committed seed was packed. Routing took 9 to 40 minutes a seed; seeds 1 and
4 spent most of theirs on the last few hundred arcs.

| Clock (MHz) | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 141.42 | 136.74 | 136.35 | 134.30 |
| sdram_core_clk | 100 | 117.98 | 133.78 | 140.90 | 135.34 |
| solver_clk | 83.33 | 127.91 | 142.05 | 140.15 | 145.35 |
| tx_word_clk | 140 | 209.51 | 196.19 | 209.78 | 185.87 |
| eth_clk | 125 | 184.57 | 190.26 | 190.84 | 189.72 |
| rgmii_rxc | 125 | 230.04 | 202.18 | 211.37 | 228.05 |
| beam_word_clk | 140 | 231.48 | 247.34 | 230.68 | 212.77 |
| elem_a_word_clk | 140 | 221.48 | 223.46 | 183.25 | 202.72 |
| elem_b_word_clk | 140 | 234.36 | 232.29 | 241.84 | 201.94 |
| Hold, worst slack (holdcheck) | | +0.394 ns | +0.394 ns | +0.394 ns | +0.394 ns |

nextpnr placed 37,686 TRELLIS_COMB, 35,930 TRELLIS_FF, 145 DP16KD and 98
MULT18X18D. The placement picture of seed 1 is `pnr-grade8-seeds-910a1da.png`.
On seed 1 the worst core path runs from the register file's word register
through the gain access decode into a register-file enable (7.07 ns, 5.0 ns
of it routing).

## Runs before it

The first run, of `0594d13` (the repairs alone), missed the core clock on
seed 1 at 119.89 MHz and met it on seed 3 at 125.69 MHz. Seeds 2 and 4 were
stopped while routing, with placement estimates of 115.21 and 102.87 MHz.
Every worst path ran from the configuration tag in the register file through
the 16-bit compares of the settled flag into its enable, with two LUTs of
the cone placed next to far-away startup counter flops:

```
Info:   clk-to-q  0.40  0.40 Source registers.cfg_config_tag_TRELLIS_FF_Q_14.Q
Info:    routing  1.87  5.81 Net ...(67,30) -> (106,30)
Info:    routing  1.88  7.87 Net ...(106,30) -> (67,30)
Info:      setup  0.00  8.34 Source datapath.control...TRELLIS_FF_DI.CE
```

`bece214` registers the tag change, tag zero and set report compares and
ends the startup and period counts on registered flags, so the settled flag
follows a commit or a set report one cycle later. Its run met the core clock
on seed 3 (142.03 MHz) and missed it on seed 1 (113.74 MHz), where the worst
path ran from the register file's word decode into the enables of the new
reset sequencer beside the response FIFO (8.79 ns, 2.79 ns of it one hop).
Seeds 2 and 4 were stopped while routing. `910a1da` registers the request
before the sequencer.

| Core clock (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `c512a4d` (before the repairs) | 127.88 | 132.24 | 140.15 | 137.51 |
| `0594d13` | 119.89 FAIL | stopped | 125.69 | stopped |
| `bece214` | 113.74 FAIL | stopped | 142.03 | stopped |
| `910a1da` | 141.42 | 136.74 | 136.35 | 134.30 |

## Crossings, pins and units

`make crossings` on seed 1 passed: 150 groups, 661 endpoints, listed in
`pnr-grade8-seeds-910a1da-crossings.txt`. Against `c512a4d` the three new
groups are renamed address registers of the `h` table, captured on the
solver clock, and no crossing was added. `make pincheck` passed (98 port
bits on 118 pins).

`make utilization` on the synthesized netlist gives 35,021 LUT4 against
34,846 on `d9d73c0`. It charges cells to units by name, so the units moved
more than the total did.

| Unit | LUTs `d9d73c0` | LUTs `910a1da` | Budget | EBRs | Budget |
|---|---|---|---|---|---|
| Lane receiver, link FIFO (12) | 4,338 | 5,001 | 4,800 | 6 | 4 |
| Stream aligner and corner turn | 2,001 | 1,854 | 4,500 | 0 | 8 |
| Covariance lanes (28) | 14,164 | 14,178 | 14,600 | 112 | 112 |
| Element-reference correlator | 1,187 | 1,175 | 2,000 | 8 | 6 |
| Gain solver | 5,041 | 5,036 | 7,000 | 11 | 6 |
| Weight corrector and output link | 883 | 890 | 4,500 | 1 | 6 |
| SDRAM controller | 604 | 605 | 1,500 | 1 | 2 |
| RGMII MAC, UDP dumps, register bridge | 3,373 | 3,416 | 6,000 | 6 | 8 |
| Integration control and dump formatter | 2,948 | 2,538 | 2,500 | 0 | 4 |
| Clocks and resets | 158 | 208 | | 0 | |
| Total | 34,846 | 35,021 | 47,400 | 145 | 156 |

The lane receivers did not change, and their 663 further LUTs and 256
flip-flops are cells that the name-based count now charges to them; it was
not traced which of the changed units they come from.

## Out of context

| Unit | Script | Result at a third above its clock |
|---|---|---|
| `stream_aligner` alone | yosys and nextpnr `--out-of-context --freq 125`, seeds 1 and 2 | 176.09 and 173.73 MHz |
| `core_datapath` | `scripts/ooc_core.sh 1` | 155.47 MHz, misses 167 as before (152.67 on seed 1 of `ooc-core-datapath.md`) |
| MAC, bridge and dump path | `scripts/ooc_host.sh 1 8` | core_clk 165.0 MHz FAIL against 166.7, worst path inside `dump_formatter`, which did not change |
| Weight corrector and link | `SPEED=8 SEED=1 scripts/ooc_weight.sh` | tx_word_clk 250.0, sdram_clk 175.3 MHz; the script fails because nextpnr reports no core_clk, and it fails the same way on `d9d73c0` (237.0 and 171.1 MHz), so the cause is older than these changes and was not looked into |

## Not checked

Grade 7 was not placed. The hold check covers register-to-register paths
only (known issue 6). Pin-to-register and clock-tree skew are not analysed.
