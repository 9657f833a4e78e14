# Out-of-context run: core_datapath at 166 MHz

## 1 Design and setup

`core_datapath` holds the stream aligner with the arbitration of the link FIFO read
ports, the vector broadcaster, the element-reference correlator and
integration control (specification, sections 5, 6.3, 7, 8 and 15.7). It was
synthesized and placed alone for the LFE5U-85F, speed grade 8, at 166 MHz,
a third above the 125 MHz core clock, by `scripts/ooc_core.sh <seed>`:

    yosys:        read_verilog, synth_ecp5 -top core_datapath (BEAMS 72,
                  VECTOR_PERIOD 100), then each block alone for the split
    nextpnr-ecp5: --85k --package CABGA554 --speed 8 --out-of-context
                  --placer static --freq 166 --seed <seed>

The script fails when a tool is missing, when nextpnr misses 166 MHz, or when
a figure cannot be read from the reports. It was shown to fail on the timing
misses of section 3 and on a missing tool (`nextpnr-ecp5` removed from
`PATH`, exit status 2).

## 2 Results

The final netlist was placed and routed with six seeds. Three of them meet
166 MHz. For the other three the static placer did not converge: two of the
eight DP16KD stayed on one site (overlap `RAM=25.0%`) and the penalty kept
growing, so those runs were stopped after 7,000 to 9,300 iterations. The
converging runs needed fewer than 500.

| Seed | fmax (MHz) | Slack at 166 MHz |
|------|-----------:|-----------------:|
| 1    | 168.2      | +0.08 ns         |
| 2    | not placed | stopped          |
| 3    | not placed | stopped          |
| 4    | not placed | stopped          |
| 5    | 169.5      | +0.12 ns         |
| 6    | 172.8      | +0.24 ns         |

Utilization is compared with the budgets below. LUTs are LUT4 equivalents:
a carry cell counts two and a 16x4 distributed RAM six, as nextpnr reports
them. The block rows come from synthesizing each block alone.

| Block                          | LUTs  | FFs   | EBRs | Mults | Budget                      |
|--------------------------------|------:|------:|-----:|------:|-----------------------------|
| Stream aligner and FIFO ports  | 2,017 | 1,348 | 0    | 0     | 4,500 LUTs with broadcaster |
| Vector broadcaster             | 132   | 120   | 0    | 0     |                             |
| Element-reference correlator   | 1,232 | 1,534 | 8    | 6     | 2,000 LUTs, 8 EBRs, 6 mults |
| Integration control            | 705   | 628   | 0    | 0     | about 1,500 LUTs            |
| core_datapath, placed          | 3,997 | 3,607 | 8    | 6     | 8,000 LUTs                  |

nextpnr, seed 5:

    Info:     Total LUT4s:      3997/83640     4%
    Info:         carry LUTs:   1184/83640     1%
    Info:           RAM LUTs:    128/10455     1%
    Info:      Total DFFs:      3607/83640     4%
    Info: Max frequency for clock 'clk': 169.54 MHz (PASS at 166.00 MHz)

The link FIFOs' own core-side logic sits in `link_rx` and is not part of
these figures. The aligner and broadcaster use 2,149 of their 4,500 LUTs.

## 3 Timing closure

The first run reached 60 MHz. The rule engine of the aligner evaluated the
32-bit sample-number subtractions and compares, the priority between the
rules, the event multiplexers and the per-link updates in one cycle. The
engine now works in four steps per rule: the differences and compares are
registered in two stages, the decision is registered together with its
decoded per-link strobes, and the engine waits two cycles after any change
of the peeked records for the classification to catch up. A rule step takes
four cycles, far inside the 400 cycles of a time sample.

Further paths followed. The flush detection and the record-presence compares
against `fifo_level` were combinational into the clock enables of the peeked
records; the word counts and the compares are now registered in two stages,
the release guard grew to seven cycles and a consume holds off peeks for two
cycles, so a registered compare is never used stale. The block RAM read data
(4.26 ns clock-to-out without the output register) fed the dump multiplexer;
it is registered in the fabric first, which keeps the dump latency at 4. The
offset of a link FIFO read (sequence subtract, word table, 9-bit add) sat
behind the port arbitration; the granted request is registered and the
offset formed one cycle later, with the release delayed by the same stage so
that reads and releases reach the link FIFO in their original order. The
read latency seen by the consumers became five cycles. Last, the inferred
multipliers are combinational (3.07 ns) and sit in fixed rows, so their
operands got one more register stage that can be placed beside them, and the
accumulator pipeline grew from six to seven stages.

The table lists the runs in order. Rows 8 to 10 were measured on netlists
that the following rows changed.

| Run | Change                                                   | fmax (MHz), by seed       |
|----:|----------------------------------------------------------|---------------------------|
| 1   | Rule engine in one cycle                                 | 60.1 (1)                  |
| 2   | Classification registered                                | 118.9 (1)                 |
| 3   | Decision registered                                      | 132.7 (1)                 |
| 4   | Flush, presence and release compares registered          | 141.0 (1)                 |
| 5   | Bank read data registered in the fabric                  | 148.9 (1)                 |
| 6   | Classification in two stages                             | 152.8 (1)                 |
| 7   | Read offset one cycle after the grant                    | 168.7 (1)                 |
| 8   | Sample completion registered                             | 161.9 (1), 165.9 (2)      |
| 9   | Per-link strobes registered with the decision            | 171.7 (1), 168.9 (3), 166.7 (4) |
| 10  | Record word counts registered before the level compare   | 180.4 (1), 158.2 (3)      |
| 11  | Multiplier operands registered beside the multipliers    | 168.2 (1), 169.5 (5), 172.8 (6) |

Run 10 failed on seed 3 in a multiplier path, which run 11 removed. The
worst path of the final netlist (seed 5) runs from an operand register
through a MULT18X18D into a product register, with 3.07 ns in the multiplier
itself. More margin there needs the multiplier's own input and output
registers, which yosys does not infer, so MULT18X18D would have to be
instantiated, with a simulation model under `sim/`. Utilization went from
4,573 LUTs and 2,918 FFs in run 1 to 3,997 LUTs and 3,607 FFs.

## 4 Not checked

nextpnr-ecp5 does not analyse hold time, so hold was not checked. Out of
context the ports are not placed and paths to and from them are not timed.
Every output of `core_datapath` comes from a register, and `fifo_data` and
the correlator read request are registered on entry, but `fifo_level`,
`dump_busy`, `link_locked` and the configuration inputs pass through logic
before their first register. The 74-beam build (BEAMS 74, VECTOR_PERIOD 76) was
simulated but not timed, and no grade-7 run was made. At 95 MHz a time
sample lasts 320.6 cycles, fewer than the 380 products per polarization that
one complex multiplier does, so grade 7 needs a wider correlator.
