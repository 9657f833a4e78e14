# Top-level simulation speed

The top-level check could not end within 20 minutes because `loop_short`
alone simulated for 1,750 to 1,813 s after a build of about 500 s. A
profile of a running loop case (`perf record`, 30 s) put 35 % of the time
in Verilator's active-region evaluation and 20 % in its trigger
computation, both paid once or twice per time step, and under 5 % in the
design's clocked logic. The cost therefore follows the number of time
steps and the number of triggers, not the design's size.

## Causes

Each `MULT18X18D` model built a vector of its four clock ports and clocked
its registers from a bit of that vector. Verilator treated every such bit as
a derived clock, with a trigger of its own and its registers in the active
region: 90 of the 320 triggers. The model now picks one port per register
stage while it is elaborated.

A census of time steps (`perf probe` on the return of `nextTimeSlot`, 2 s
of a loop run at about 2.6 ms) found 3.52 steps per ns. Per bit time of
1,785.7 ps there were four: the senders' edges, the delayed lane edges
after `DELAYF` (34 taps, 850 ps), the weight link's edges and the weight
receiver's mid-bit sample. The rest of the steps, 1.28 per ns, came from
the PLL outputs and the PHY model's RXC, whose quarter-period steps fell
1.301 ns away from those of the Ethernet PLL. The weight receiver now takes
each bit at the next clock edge as the level the lane held half a bit time
before, which gives the same bits without a step of its own, and in a loop
case RXC starts 1,301 ps late so that its steps fall on the Ethernet PLL's.
The census then gave 2.43 steps per ns. Aligning the senders with the
weight link's edges was tried and gave no gain, because the two grids
round to the femtosecond differently.

The build took minutes because Verilator put the clocked logic of the core
clock into one C++ function of 12,000 lines, which compiled for 4.5
minutes on one core while the other 22 files took 1.5 minutes.
`--output-split 5000 --output-split-cfuncs 1000` splits it.

## Results

A 600-slot run of the `loop_resets` stimulus at `L` = 300 was timed on
each binary, one to three runs at a time on the 15-core machine. Its dump,
gain, host, beam-frame and weight-receiver logs were identical across the
binaries, except that the RXC phase is a setting of the run.

| Binary | Build | Run of 600 slots (4,130 us) |
|---|---|---|
| `6ad5071` | 421 s, 2 jobs | 226 s |
| multiplier model clocked from its port | 307 s, 8 jobs | 163 s |
| and weight receiver without its sampling step | 249 s, 10 jobs | 146 s |
| and RXC on the Ethernet PLL's grid | | 136 s |
| and split functions (`d2a247c`) | 88 s, 12 jobs | 130 s |

`loop_short` moved from `L` = 350 (8,770 slots) to `L` = 300 (7,520
slots), so that it shares the build of the other scenarios, and still
solves 20 integrations (5 to 24). On the working tree that became
`d2a247c`, before the function split and with `check_loop`'s earlier setup
allowance, it passed in 948 s beside one other simulation and the 10-ms
loop run, with
`check_loop` 7,629 passed, 0 failed, against 1,682 to 1,813 s before.
`murphi_core_reset_stream` passed in 580 s in the same run.

Not measured: the speed of the scenarios outside the loop cases on their
own, which keep their separate sender phases and RXC start. The CI time is
in `ci-dry-run.md`.
