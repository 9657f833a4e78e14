# Covariance lane out-of-context run record

## 1 Design

The covariance lane (`cov_lane`) and the array of 28 lanes (`cov_array`) were
synthesized and placed out of context for the LFE5U-85F, speed grade 8, in
CABGA554, with the clock constrained to 166 MHz, a third above the 125 MHz
core clock. The lane follows the specification, sections 6 and 15.3 to 15.8.
Its budget is the covariance unit's share of the device divided by the lane
count, as in the table below.

| Resource      | Per lane | 28 lanes |
|---------------|---------:|---------:|
| LUT4          |      521 |   14,600 |
| EBR (DP16KD)  |        4 |      112 |
| MULT18X18D    |        3 |       84 |
| Clock         |  166 MHz |  166 MHz |

The LUT figure is nextpnr's "Total LUT4s", the sum of logic LUTs, carry LUTs
(two per CCU2C), distributed-RAM LUTs and the two write-port LUTs of every
RAM cell. It matches the sum taken from the yosys cell counts.

## 2 Flow

Every run is made by `scripts/ooc_cov.sh`: yosys 0.69 `read_verilog`,
`chparam`, `synth_ecp5` with and without `-nowidelut`, then nextpnr-ecp5
0.11.1 with `--85k --package CABGA554 --speed 8 --out-of-context
--placer static --freq 166 --threads 1`. The multipliers and block RAMs are
inferred. Four lanes were built, each in both synthesis styles:

| Run            | Beams | Lanes | Period | Pairs | Why                                   |
|----------------|------:|------:|-------:|------:|---------------------------------------|
| lane-72-28-0   |    72 |    28 |    100 |    94 | First lane, touches all 72 beams      |
| lane-72-28-4   |    72 |    28 |    100 |    94 | Largest vector store after section 4  |
| lane-74-37-0   |    74 |    37 |     76 |    75 | First lane, touches all 74 beams      |
| lane-74-37-9   |    74 |    37 |     76 |    75 | Largest vector store after section 4  |

The static placer stalled in legalization of the distributed RAM on some
seeds (RAM overlap held at 50 % for more than six minutes with seed 1 on
lane-72-28-0, and with seed 2 on two runs of the first version). The script
therefore gives every placement a time limit and moves on to the next of
seeds 2, 3 and 4. The seed used is recorded with each result.

## 3 First version

The first version kept two slots of every touched beam in the vector store,
interleaved by address bit 0, and selected the dump bank with a 64-bit
multiplexer in the lane. Its results are listed below, and every lane was
over budget.

| Run                      | LUTs | Logic | Carry | RAM | RAMW |  FFs | EBR | MULT | fmax MHz |
|--------------------------|-----:|------:|------:|----:|-----:|-----:|----:|-----:|---------:|
| lane-72-28-0 widelut     |  665 |   305 |   144 | 144 |   72 |  534 |   4 |    3 |   183.59 |
| lane-72-28-0 nowidelut   |  666 |   306 |   144 | 144 |   72 |  534 |   4 |    3 |   186.57 |
| lane-72-28-4 widelut     |  674 |   306 |   152 | 144 |   72 |  534 |   4 |    3 |   184.47 |
| lane-72-28-4 nowidelut   |  674 |   306 |   152 | 144 |   72 |  534 |   4 |    3 |   184.50 |
| lane-74-37-0 widelut     |  711 |   321 |   150 | 160 |   80 |  534 |   4 |    3 |   182.68 |
| lane-74-37-0 nowidelut   |  711 |   321 |   150 | 160 |   80 |  534 |   4 |    3 |   186.57 |
| lane-74-37-9 widelut     |  680 |   306 |   158 | 144 |   72 |  534 |   4 |    3 |   185.60 |
| lane-74-37-9 nowidelut   |  681 |   307 |   158 | 144 |   72 |  534 |   4 |    3 |   183.25 |
| array-72-28, packed only | 16,391 | 7,853 | 4,122 | 2,944 | 1,472 | 14,155 | 112 | 84 |      — |

The lines below are from the packer report of lane-72-28-0:

```
Info:     Total LUT4s:       665/83640     0%
Info:         logic LUTs:    305/83640     0%
Info:         carry LUTs:    144/83640     0%
Info:           RAM LUTs:    144/10455     1%
Info:          RAMW LUTs:     72/20910     0%
```

The store took 216 LUTs of the 665 (36 RAM cells of 16 x 4 bits for 144
words), and its nine-deep read multiplexer about 64 of the logic LUTs. The
two 64-bit bank multiplexers, one for the read-modify-write and one for the
dump, took 128 logic LUTs, and the carry LUTs are mostly the two 32-bit
accumulators (64) and the complex product (36). Across the array the store
was 4,416 of 16,391 LUTs. The array placement was not completed for this
version.

## 4 Restructure

Three changes reduce the LUT count.

* Only late beams get a second store word. The run reads beam j of row i
  RUN_START - S(i) + i - skew cycles before the next vector, at its minimum
  period, can overwrite it (skew is the extra cycle of a mid-row start). When
  that margin is negative the row is late, and the beams of late rows get a
  second word that alternate vectors use. At 72 beams and 28 lanes the first
  lane's store shrinks from 144 to 94 words and the array's from 736 RAM cells
  to 516. At 74 beams the first lane needs 75 words instead of 148.
* The lane holds each bank's dump word in its own register, cleared unless
  that bank was read, and ORs the two. In the array the OR joins the OR tree
  that selects the lane, so the bank multiplexer costs nothing there. Out of
  context it still counts 64 LUTs per lane.
* Comparisons of the beam and column with constants are written as LUT logic
  instead of carry chains.

The late-beam address adder in front of the store read made the first lane
miss 166 MHz (151.6 MHz, store address through the RAM and its read
multiplexer), so the store read address is registered.

The first placement of the whole array then reached 129.9 MHz. The rounds
below followed, each adding registers only, with the critical path of each
placement and the change made after it.

| Round | Seed | Array fmax MHz | Critical path, and change                                                    |
|-------|-----:|---------------:|------------------------------------------------------------------------------|
| 1     |    2 |          129.9 | Pre-adder register to MULT18X18D input, 3.45 ns of routing. Operand register added, reset copied per group |
| 2     |    2 |          144.9 | Beam input shared by several lanes, through the store write address adder to the RAM write enable. Store write register added, lane input register kept per lane, dump request registered in the lane |
| 3     |    2 |          159.6 | MULT18X18D output to product register, 1.72 ns of routing. Second product register added |
| 4     |    2 |          151.5 | Operand and product registers packed into one slice 14 rows from the multiplier. Clock enables on both |
| 5     |    2 |          166.0 | Operand register to MULT18X18D to product register, 2.56 ns of routing      |
| 5     |    3 |          152.7 | Operand register 40 columns from the multiplier, 2.23 ns of routing         |
| 6     |  2, 3 |  121.2, 134.2 | A second operand register was tried and made the multiplier paths longer (4.79 ns of routing), so it was taken out again |

In the failing placements the multiplier sits far from both its operand and
its product registers, so more fabric registers did not help. The design was
kept at round 5, and the final source, placed again with seeds 2 and 3, gave
the same figures.

The array's read latency grew from 7 to 8 cycles (lane read port 4 cycles).
The read-to-write-back distance of an accumulator word is 3 cycles.

## 5 Results

The lanes after the restructure are listed below.

| Run                      | LUTs | Logic | Carry | RAM | RAMW | FFs | EBR | MULT | fmax MHz |
|--------------------------|-----:|------:|------:|----:|-----:|----:|----:|-----:|---------:|
| lane-72-28-0 widelut     |  574 |   270 |   160 |  96 |   48 | 779 |   4 |    3 |   187.93 |
| lane-72-28-0 nowidelut   |  569 |   265 |   160 |  96 |   48 | 779 |   4 |    3 |   187.69 |
| lane-72-28-4 widelut     |  672 |   322 |   158 | 128 |   64 | 779 |   4 |    3 |   185.19 |
| lane-72-28-4 nowidelut   |  657 |   307 |   158 | 128 |   64 | 779 |   4 |    3 |   187.93 |
| lane-74-37-0 widelut     |  525 |   245 |   160 |  80 |   40 | 779 |   4 |    3 |   181.92 |
| lane-74-37-0 nowidelut   |  525 |   245 |   160 |  80 |   40 | 779 |   4 |    3 |   183.22 |
| lane-74-37-9 widelut     |  647 |   303 |   152 | 128 |   64 | 779 |   4 |    3 |   180.21 |
| lane-74-37-9 nowidelut   |  647 |   303 |   152 | 128 |   64 | 779 |   4 |    3 |   184.57 |

The 28-lane array at 72 beams was placed and routed with seeds 2 and 3.

| Run                       |   LUTs | Logic | Carry |   RAM |  RAMW |    FFs | EBR | MULT | fmax MHz |
|---------------------------|-------:|------:|------:|------:|------:|-------:|----:|-----:|---------:|
| array-72-28 widelut, 2    | 14,146 | 6,800 | 4,250 | 2,064 | 1,032 | 22,342 | 112 |   84 |   166.00 |
| array-72-28 widelut, 3    | 14,146 | 6,800 | 4,250 | 2,064 | 1,032 | 22,342 | 112 |   84 |   152.72 |
| array-72-28 nowidelut     | 14,056 | 6,710 | 4,250 | 2,064 | 1,032 |      — | 112 |   84 |        — |

The nowidelut array figure is the yosys cell count, and that netlist was not
placed. The timing lines of the passing array run (seed 2) were:

```
Info: Max frequency for clock 'clk': 166.00 MHz (PASS at 166.00 MHz)
Info:   clk-to-q  0.40  0.40 Source g_group[0].g_lane[1].u_lane.operand_sum_i_TRELLIS_FF_Q_8.Q
Info:    routing  1.53  1.92 Net g_group[0].g_lane[1].u_lane.operand_sum_i[8] (59,35) -> (73,34)
Info:      logic  3.07  4.99 Source g_group[0].g_lane[1].u_lane.operand_real_j_MULT18X18D_B9.P16
Info:    routing  1.03  6.02 Net g_group[0].g_lane[1].u_lane.operand_real_j_MULT18X18D_B9_P9[16] (73,34) -> (72,31)
```

The array meets its budget at 14,146 of 14,600 LUTs (505 per lane on
average), with 4 EBRs and 3 multipliers per lane. Single lanes out of context
remain over 521 LUTs. A lane carries its own 64-LUT dump OR, which the array
absorbs, and the lanes with the largest stores (lanes 1, 4, 6 and 8 at 72
beams) hold 109 to 120 words. The budget figure is met as an average, not
lane by lane.

## 6 Failed or unchecked

* The array meets 166 MHz with no margin on seed 2 and misses it on seed 3
  (152.7 MHz), so timing closure of the array is not established. The limit
  is the unregistered MULT18X18D (3.07 ns) between fabric registers. Using its
  input and output registers needs the primitive instantiated and a
  simulation model of MULT18X18D, which does not exist yet.
* The array at 74 beams and 37 lanes, and any build at grade 7 or 95 MHz,
  were not run. Hold timing was not examined.
* Every lane run used a single seed, seed 2, except two first-version runs
  that used seed 3 after seed 2 stalled in placement.
* Flip-flops grew from 534 to 779 per lane with the added pipeline registers
  (22,342 in the array, 27 % of the device). No flip-flop budget was given.
