# First full place and route, grade 8

## 1 Run

The whole design was synthesized, placed and routed for the LFE5U-85F, CABGA554, speed grade 8, at the committed seed 1, with `make synth` and `make pnr` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--placer static`, router1, no allow-fail or allow-unconstrained option). Every unit of section 15 of the specification was present in `rtl/` as a working-tree draft on top of commit `beed783`. The gain solver, the weight corrector, the SDRAM controller, the MAC receiver with ARP and the register bridge are not built, so their pins sit at the inactive levels of `sc_top` and the register file is unread. The per-unit figures come from `make synth-units` (`synth_ecp5 -noflatten`, not placed) and `scripts/flow/unit_utilization.py`.

The run routed, but the core clock failed at 58.39 MHz against 125 MHz, so nextpnr exited with an error, `make pnr` failed and `make pack` did not run. `ecppack --compress` on the routed configuration was run by hand and packed it into a 1,097,107-byte bitstream, which is not usable because of the timing failure. Placement took 263 s of annealing after the analytic placer, and router1 took 2,213 s.

## 2 Edge clock allocation

The first attempt used the bank plan as first drawn up, with the beam link on bank 6, element link A on bank 7, element link B on bank 2 and the weight link on bank 3. Packing stopped with

```
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
ERROR: Packing design failed.
```

Each side of the die has two CLKDIVF. CLKDIV0 takes ECLK0 of either bank of its side, and CLKDIV1 takes ECLK1. nextpnr gives the first edge clock of every bank ECLK0 and then wants CLKDIV0 for it, so two links in banks 6 and 7, or in banks 2 and 3, both ask for CLKDIV0. Small test designs with one ECLKSYNCB, CLKDIVF and IDDRX2F link per bank confirmed it: banks 6 and 7 fail, banks 2 and 3 fail, and two links in bank 6 pass on ECLK0 and ECLK1. No nextpnr option or attribute was found that picks the edge clock index.

The fix puts the two links of each side in one bank. Element link A moved to bank 6 with its clock on PCLKT6_1, and element link B moved to bank 3 with its clock on PCLKT3_0. Banks 2 and 7 are now unused. `scripts/pincheck.py` rejects a side whose LVDS links use two banks. The second attempt packed with

```
Info: Promoted 'weight_link.edge_clk' to bank 3 ECLK0.
Info: Promoted 'rx_beam.eclk' to bank 6 ECLK0.
Info: Promoted 'rx_elem_a.eclk' to bank 6 ECLK1.
Info: Promoted 'rx_elem_b.eclk' to bank 3 ECLK1.
```

The two attempts compare as follows.

| Attempt | Link banks (beam, A, B, weight) | Packing | Routing | core_clk |
|---------|---------------------------------|---------|---------|----------|
| 1       | 6, 7, 2, 3                      | Fails on CLKDIV0 | Not run | Not run |
| 2       | 6, 6, 3, 3                      | Passes, 4 of 4 CLKDIVF | Complete | 58.39 MHz FAIL |
| 3       | 6, 6, 3, 3, later unit sources  | Passes                 | Complete | 121.37 MHz FAIL |

## 3 Utilization

nextpnr reported the device use below for attempt 2.

```
Info:     Total LUT4s:     23348/83640    27%
Info:         logic LUTs:  13090/83640    15%
Info:         carry LUTs:   6610/83640     7%
Info:           RAM LUTs:   2432/10455    23%
Info:          RAMW LUTs:   1216/20910     5%
Info:      Total DFFs:     22909/83640    27%
Info: 	              DP16KD:     128/    208    61%
Info: 	          MULT18X18D:      90/    156    57%
Info: 	             EHXPLLL:       4/      4   100%
Info: 	             CLKDIVF:       4/      4   100%
Info: 	          TRELLIS_IO:      98/    365    26%
```

The 98 I/O cells carry 118 pins, because every LVDS pair takes its complement pin. I/O logic is 17 IOLOGIC (12 IDDRX2F, 5 ODDRX2F) and 11 SIOLOGIC (5 IDDRX1F, 6 ODDRX1F). DCCA use is 9 of 56.

The table below sets the hierarchical synthesis against the unit budgets of the project, with the correlator at 8 EBRs (review table, row DR-8). LUT sites count a LUT4 as one, a CCU2C as two and a distributed RAM (TRELLIS_DPR16X4) as six, as nextpnr places them. The hierarchical run keeps the register file whole, because its tied-off bus is not propagated across the hierarchy, so its sum (26,261) is above the flat figure of 23,348. It ran a few minutes after the synthesis of attempt 2, on the unit files of that time.

| Budget row                                  | Instances                          | LUT sites | FF     | EBR | MULT | Budget LUT / EBR / MULT |
|---------------------------------------------|------------------------------------|-----------|--------|-----|------|-------------------------|
| Lane receivers, 12 lanes                    | rx_beam, rx_elem_a, rx_elem_b      | 4,340     | 3,081  | 6   | 0    | 4,800 / 4 / 0           |
| Stream aligner and corner turn              | datapath.aligner, .broadcast       | 2,032     | 1,109  | 0   | 0    | 4,500 / 8 / 0           |
| Covariance lanes, 28                        | covariance                         | 14,883    | 17,852 | 112 | 84   | 14,600 / 112 / 84       |
| Element-reference correlator                | datapath.correlator                | 1,357     | 1,336  | 8   | 6    | 2,000 / 8 / 6           |
| Integration control and dump formatter      | datapath.control, dump.formatter   | 1,585     | 1,310  | 0   | 0    | 2,500 / 4 / 0           |
| RGMII MAC, UDP dumps, register bridge       | dump.fifo, dump.mac, registers     | 1,932     | 1,224  | 2   | 0    | 6,000 / 8 / 0           |
| Gain solver                                 | not built                          | 0         | 0      | 0   | 0    | 7,000 / 6 / 8           |
| Weight corrector and output link            | weight_link (cells only)           | 1         | 0      | 0   | 0    | 4,500 / 6 / 4           |
| SDRAM controller                            | not built                          | 0         | 0      | 0   | 0    | 1,500 / 2 / 0           |
| Clocks, resets, top-level logic             | clocks, sc_top                     | 131       | 86     | 0   | 0    |                         |
| Total                                       |                                    | 26,261    | 25,998 | 128 | 90   | 47,400 / 160 / 102      |

The covariance lanes are 283 LUT sites (1.9 %) over their budget, and their distributed RAM accounts for 3,096 of them. The lane receivers use 6 EBRs against 4, because each link FIFO is two EBRs (specification, section 4.3). All four PLLs are in use, so the device has none left.

## 4 Timing

The achieved fmax of every clock is listed below. The core clock fails, and every other clock with logic passes.

| Clock                   | Target     | Achieved   | Slack     | Critical path, start to end                                                        |
|-------------------------|------------|------------|-----------|------------------------------------------------------------------------------------|
| core_clk                | 125.00 MHz | 58.39 MHz  | -9.13 ns  | `datapath.aligner` consume_sample register (X103/Y54) to the enable of another (X106/Y39) |
| beam_word_clk           | 140.02 MHz | 195.69 MHz | +2.03 ns  | `rx_beam.lanes[1].receiver` lock state to the CRC register reset                   |
| elem_a_word_clk         | 140.02 MHz | 200.60 MHz | +2.15 ns  | `rx_elem_a.lanes[1].receiver` sync match to a lock-state enable                    |
| elem_b_word_clk         | 140.02 MHz | 190.22 MHz | +1.88 ns  | `rx_elem_b` eye-scan sequencer (scan_loadn) through a carry chain                  |
| eth_clk                 | 125.00 MHz | 149.68 MHz | +1.32 ns  | `dump.fifo` EBR output DOB14 to `dump.mac` word_last register                      |
| rgmii_rxc               | 125.00 MHz | 232.29 MHz | +3.69 ns  | receive-activity hold counter to its enable in `sc_top`                            |
| tx_word_clk             | 140.02 MHz | 807.10 MHz | +5.90 ns  | `clocks.tx_rst` to the ODDRX2F reset of `weight_data[1]`                           |

The core path is 17.13 ns, of which 13.01 ns is routing. It starts at a status register of the aligner's record pipe, runs through fifteen LUT levels and a carry chain of the sample-number comparison, forms the release decision and ends on `consume[1]`, which drives the clock enables of the consume registers. The whole decision of specification section 5 is made in one cycle. The fix belongs to the stream aligner: register the sample-number comparisons and the good-record tests of the three oldest records, and take the decision one cycle later. It is not done in this run.

The eth_clk path is one EBR output (4.44 ns of cell delay) and 2.24 ns of routing. The word clocks have 1.9 to 2.2 ns of slack, within the out-of-context figures of `link_rx`.

The 280-MHz edge clocks (the three forwarded clocks and `tx_bit_clk`), `eth_clk90` and the 25-MHz reference have no interior paths. The SDRAM clocks (100 MHz and its shifted copy) and the solver clock (83.33 MHz) have no loads yet. Clock crossings are not constrained by nextpnr and are only listed, for example

```
Info: Max delay posedge $glbnet$core_clk        -> posedge $glbnet$elem_b_word_clk        : 6.19 ns
Info: Max delay posedge $glbnet$elem_a_word_clk -> posedge $glbnet$core_clk               : 2.36 ns
Info: Max delay <async>                         -> posedge $glbnet$core_clk               : 9.27 ns
```

The largest crossing delays run from `core_rst` to the link FIFO flush synchronizers of the word clock domains, and the asynchronous ones from `board_reset_n` to reset synchronizers.

## 5 Later unit sources

The flow was run a third time, unchanged, about an hour later on the unit files as they then stood. Among others, the stream aligner, the covariance lane and the link receiver had changed since attempt 2. The core clock reached 121.37 MHz and still failed, by 0.24 ns, and every other clock passed.

```
Info:     Total LUT4s:     23126/83640    27%
Info:      Total DFFs:     25441/83640    30%
ERROR: Max frequency for clock                '$glbnet$core_clk': 121.37 MHz (FAIL at 125.00 MHz)
```

The core path is now 8.24 ns (2.66 ns logic, 5.58 ns routing) inside the covariance array. It starts at the input beam register of lane 0 (X26/Y35), goes through the write-slot decode, which yosys has shared between lanes 0, 1, 3 and 4 because their logic is identical, and through the carry chain of the store write address of lane 1, and ends on the write enable of a distributed RAM of lane 1 (X19/Y40). Keeping each lane's decode to itself, or registering the store write address and enable one cycle earlier, is the fix that belongs to the lane. The word clocks reached 180.86, 166.56 and 218.25 MHz (beam, A, B), eth_clk 140.61 MHz and rgmii_rxc 240.21 MHz. router1 took 982 s. The figures of sections 3 and 4 and the placement below are those of attempt 2.

## 6 Placement

The placement of attempt 2 is drawn below by `scripts/placement_png.py` from nextpnr's `--write` JSON, four pixels per tile. Green tiles hold mainly covariance lane logic and teal tiles other logic, shaded by the number of slices used. Blue is EBR, red multipliers, yellow I/O and magenta PLLs and clock buffers.

![Placement, grade 8, seed 1](pnr-grade8-first.png)

The lanes fill the middle rows around the EBR and multiplier rows, and the link receivers sit towards the left and right edges next to banks 6 and 3. The PLLs are at their assigned corners: core at EHXPLL_UL (oscillator on its dedicated input), system at EHXPLL_LL, Ethernet at EHXPLL_UR and transmit at EHXPLL_LR next to the bank 3 edge clocks.

## 7 Routing effort

router1 needed 2,213 s for 128,272 arcs, and between about 40,000 and 45,000 iterations the remaining arcs stopped falling for several minutes before the router recovered. router2 on the same netlist and seed did not converge: after 18 iterations and about 20 minutes of routing, 4,594 wires were still overused, and the run was stopped. The flow keeps router1.

## 8 Not done or not checked

- core_clk misses 125 MHz by 9.13 ns in attempt 2 and by 0.24 ns in attempt 3, so no bitstream is usable and `make pack` did not run.
- Hold time is not analysed by nextpnr-ecp5 and was not checked.
- Only seed 1 was run, and the grade-7 build (`SPEED=7`) was not run.
- The solver, weight corrector, SDRAM controller, MAC receiver and register bridge are absent, so about 17,000 LUTs, 20 EBRs and 12 multipliers of the budget are not yet placed. The register file is pruned in the flat netlist.
- The clock crossings and the asynchronous reset paths are listed but not bounded against any limit.
- The unit files were drafts in progress, so a later run on committed sources will differ.
