# Full place and route, grade 8, all clocks met

## 1 Run

The whole design at commit `dc523bc` was synthesized, placed and routed for the LFE5U-85F, CABGA554, speed grade 8, at the committed seed 1, with `make pnr` and `make pack` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--placer static`, router1, no allow-fail or allow-unconstrained option). The same commit was built again from a clean clone by the CI suite, and gave the same routing checksum (`0xb5606424`). Placement and routing took 43 minutes in all, 1,915 s of it in router1. `ecppack --compress` packed a 1,141,637-byte bitstream.

Every clock with logic meets its target after routing. The gain solver, weight corrector and link, SDRAM controller, MAC receive and register bridge are not built, so about 19,000 LUTs of the budget are not yet placed.

## 2 Timing

The placer's estimate failed the core and Ethernet clocks (98.95 and 98.30 MHz), and the router closed both, as the table shows.

| Clock | Target | Placer estimate | Routed | Critical path after routing |
|-------|--------|-----------------|--------|------------------------------|
| core_clk | 125.00 MHz | 98.95 MHz | 137.65 MHz | Covariance lane 8 (group 1) bank EBR output `DOA12` to the `old` accumulator register, 4.10 ns clock-to-out and 3.17 ns of routing over 46 rows |
| eth_clk | 125.00 MHz | 98.30 MHz | 135.08 MHz | `dump.mac` last-word decode to its frame-state register |
| beam_word_clk | 140.02 MHz | 190.62 MHz | 211.82 MHz | Lane 0 eye-scan centre arithmetic to a scan-state enable |
| elem_a_word_clk | 140.02 MHz | 189.97 MHz | 217.82 MHz | Eye-scan direction register through the tap counter carry chain |
| elem_b_word_clk | 140.02 MHz | 220.99 MHz | 216.73 MHz | Lane 2 eye-scan centre register to the scan-direction enable |
| rgmii_rxc | 125.00 MHz | 238.32 MHz | 218.15 MHz | `RXD[3]` input register to the receive-activity hold enable |
| tx_word_clk | 140.02 MHz | 504.29 MHz | 667.56 MHz | Transmit reset to an ODDRX2F reset |

```
Info: Max frequency for clock                '$glbnet$core_clk': 137.65 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$eth_clk': 135.08 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock           '$glbnet$beam_word_clk': 211.82 MHz (PASS at 140.02 MHz)
```

The core clock has 10 % of margin, less than the third that the units had out of context. Its limit is the unregistered EBR output of a bank read feeding a register placed far from the EBR row. Using the EBR output register (one more cycle of read-modify-write latency, well inside the 400-cycle revisit distance) is the next step for grade 7. The 280-MHz edge clocks, `eth_clk90`, the 25-MHz reference, the SDRAM clocks and the solver clock have no interior paths.

Clock crossings are only listed by nextpnr, for example:

```
Info: Max delay posedge $glbnet$core_clk        -> posedge $glbnet$elem_b_word_clk        : 6.75 ns
Info: Max delay posedge $glbnet$eth_clk         -> posedge $glbnet$core_clk               : 1.81 ns
Info: Max delay <async>                         -> posedge $glbnet$core_clk               : 8.88 ns
```

The largest ones run from the core reset to the link FIFO flush synchronizers of the word-clock domains, and from `board_reset_n` to reset synchronizers.

## 3 Utilization

nextpnr reported the device use below.

```
Info:     Total LUT4s:     23148/83640    27%
Info:         logic LUTs:  12974/83640    15%
Info:         carry LUTs:   6526/83640     7%
Info:           RAM LUTs:   2432/10455    23%
Info:          RAMW LUTs:   1216/20910     5%
Info:      Total DFFs:     29588/83640    35%
Info: 	              DP16KD:     128/    208    61%
Info: 	          MULT18X18D:      90/    156    57%
Info: 	             EHXPLLL:       4/      4   100%
Info: 	             CLKDIVF:       4/      4   100%
Info: 	          TRELLIS_IO:      98/    365    26%
```

The 98 I/O cells carry 118 pins. Against the unit budgets, the covariance array is 14,146 LUTs out of context (budget 14,600), the three link receivers about 4,640 (4,800) with 6 EBRs (4), the core data path 4,050 with 8 EBRs and 6 multipliers, and the dump path 1,426 with 2 EBRs (`runs/ooc-*.md`).

## 4 Before and after

The first run (`runs/pnr-grade8-first.md`) failed the core clock in the stream aligner's one-cycle rule decision. An intermediate run on the working tree at about commit `cf593c5` routed every clock, and this run is the first on a committed tree.

| Run | Sources | core_clk | eth_clk | Word clocks | Router1 |
|-----|---------|----------|---------|-------------|---------|
| First | drafts on `beed783` | 58.39 MHz FAIL | 149.68 MHz | 190 to 201 MHz | 2,213 s |
| Intermediate | working tree, pipelined aligner | 148.90 MHz | 167.45 MHz | 202 to 217 MHz | about 1,370 s |
| This | `dc523bc`, link FIFO flush handshake, restructured lanes | 137.65 MHz | 135.08 MHz | 212 to 218 MHz | 1,915 s |

## 5 Placement

Green tiles hold covariance lane logic and teal tiles other logic, blue is EBR, red multipliers, yellow I/O and magenta PLLs and clock buffers (`scripts/placement_png.py`, four pixels per tile).

![Placement, grade 8, seed 1](pnr-grade8-closure.png)

## 6 Not done or not checked

- Hold time is not analysed by nextpnr-ecp5 and was not checked.
- Only the committed seed was run; the release needs at least one of three other seeds as well.
- Clock crossings and asynchronous reset paths are listed, not bounded against any limit.
- Grade 7 was not built.
