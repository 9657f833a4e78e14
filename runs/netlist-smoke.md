# Top-level smoke scenario on the synthesized netlist

## 1 Run

`tests/netlist/smoke.sh build/netlist` synthesizes `sc_top` with the
commands of `scripts/flow/synth.tcl` at grade 8 (Yosys 0.69,
`synth_ecp5 -top sc_top -nowidelut`, `abc9.nomfs` set). The only changes are
in `tests/netlist/synth.tcl`. A `chparam` gives the netlist the parameters
that `tb_top` passes to the RTL instance (`LENGTH_RESET` 300, `LENGTH_MIN`
64, `RX_SCAN_DWELL` 8, `REFERENCE_X_RESET` 0, `REFERENCE_Y_RESET` 1, loop
and dump enabled), and `write_verilog -noattr` writes the netlist. The script
fails when a command of the flow script is missing from its own. Verilator
5.046 then builds `tb_top` with `SC_NETLIST` defined against the netlist. It
takes `LUT4`, `CCU2C`, `TRELLIS_FF`, `TRELLIS_DPR16X4` and `$_TBUF_` from
Yosys's own models, where Yosys installs them, and the hard cells from
`sim/`. The scenario `tests/cases/netlist/smoke.json` (615 slots, `L` = 300,
no events) is run, and its dump is checked by `model.check_dump` and by
`tests/netlist/expect.py`. That check asks for all three links locked, the
grid anchored, integration 0 bad, integration 1 good and whole, and no lock
loss before the senders stop.

The synthesis gave 21,511 LUT4, 4,783 CCU2C, 35,947 TRELLIS_FF, 637
TRELLIS_DPR16X4, 145 DP16KD and 98 MULT18X18D.

## 2 Causes and fixes

Yosys declares `DP16KD` only as a black box, so the block RAM model is the
one of `sim/`, which the RTL simulation also uses. It models the 36-bit
pseudo dual port and nothing else. The RAM of `weight_frame_buffer`, which
the RTL instantiates only under `SYNTHESIS`, is written 36 bits and read 18
bits wide, and the first netlist run stopped at time 0 on the model's check:

```
[0] %Fatal: DP16KD.v:92: Assertion failed in tb_top.dut.weight_link.buffer.memory: DP16KD tb_top.dut.weight_link.buffer.memory: widths 36 and 18 not modelled
```

`tests/netlist/prepare.py` now writes a simulation copy of the netlist in
which that one instance uses `tests/netlist/DP16KD_W36R18.v`. It fails on any
other width pair.

Yosys gives 24 of the RAMs `CLKAMUX("CLKA")` and `CLKBMUX("CLKB")`,
which `sim/DP16KD.v` does not declare. Verilator stops on an unknown
parameter, and it ends in an internal error in `V3Param.cpp` when the error
is lowered to a warning. The simulation copy leaves these lines out, and
`prepare.py` fails on any other clock select.

`DCCA` (the oscillator's clock buffer in `clock_reset.v`) has no model in
either place, because the RTL simulation replaces it with a wire. The
netlist build takes `tests/netlist/DCCA.v`.

The flattened netlist keeps the top-level nets of `sc_top` by name, but not
most unit signals that `tb_top` probes. The table lists the parts of
`tb_top.sv` that `SC_NETLIST` leaves out. Under the define the testbench
refuses a loop case and any reset event with an error. `git diff` of the
file shows added lines only, each a guard line or inside an `SC_NETLIST`
block, and the RTL run of section 3 was built from the guarded file.

| Left out under `SC_NETLIST` | Signals needed |
|---|---|
| Parameters of the `sc_top` instance | set by `chparam` instead |
| Count of executed `CONTROL` writes | `registers.write_access`, `registers.word` |
| Wait for a ready frame after an eth_tx reset | `dump.frame_ready`, `dump.response_frame_ready` |
| Lock and reset state at `H_TABLE` and `GAIN` accesses | `registers.*`, `table_lock`, `solver.link_core_reset` |
| Wait for the solver crossing after a solver reset (two places) | `solver.link_core_reset` |
| Time of host SDRAM accesses | `host_valid` |
| First record after each link FIFO reset | `rx_*.write_rst`, `group_*`, `write_*` |
| First release after a core reset | `datapath.event_*` |
| Wait for a receive domain reset | `rx_*.rx_rst` |
| Loop latency probes | `datapath.stream_*`, `stream_write`, `handoff_*`, `read_valid` |
| Wait for a waiting correction set during a tx_link reset | `handoff_valid` |

In the smoke scenario only the first-record check of each link FIFO would
have run, so it reports no transfers checked after resets. The RTL run
reports 3.

## 3 Results

The same scenario was run on the RTL build of `tb/top/build.sh`
(`-GLENGTH=300`) for comparison. Both runs shared a 15-core machine with
other simulations. The netlist's Verilator build used 4 jobs and the RTL's
one. The table compares the two runs.

| | RTL | Netlist |
|---|---|---|
| Synthesis | | 265 s |
| Verilator build | 355 s | 788 s |
| Simulation of 3.28 ms | 409 s (8.1 us/s) | 865 s (3.8 us/s) |
| `check_dump` | 184 passed, 0 failed | 184 passed, 0 failed |
| Dumps (integration:state packets) | 0:B92, 1:G92 | 0:B92, 1:G92 |
| Links locked, grid anchored | slot 16 | slot 16 |
| Transfers checked after resets | 3 | 0 |

Lines from the netlist run:

```
[460.001 us] slot 16: links locked 111, grid anchored
tb_top: lock losses before the senders stop: 0 0 0
tb_top: 264 Ethernet frames at 3.280 ms
tb_top: host 102 responses, 0 errors, 102 bridge frames at the PHY
tb_top: PASS
check_dump: 184 passed, 0 failed
expect.py: locked at slots 16,16,16, anchored at slot 16, dumps 0:B92, 1:G92, lock losses 0
netlist smoke: PASS
```

The two dump files are identical byte for byte. The weight receiver logged
984 frames in both runs with the same contents, but every netlist frame
starts 7.14 ns earlier, one period of the 140-MHz word clock. The cause was
not looked into.

With `--plant-fault` the script flips one data bit of the middle dump packet
in a copy, as `tests/top/run.py` does, and mends its FCS. On the netlist
dump this gave:

```
smoke.sh: planted fault, line 93, byte 154 flipped
check_dump: 183 passed, 1 failed
netlist smoke: FAIL
```

and `check.log` names the word:

```
integration 1 (B 1303) channel 0 packet 0: 1 words differ, first stream word 10 is (16871485, 83802), model (94269, 83802)
```

A fault was also planted in a scratch copy of the netlist. The `LUT4` that
drives `seq_pair` of covariance lane 0 had its `INIT` changed from
`16'h00ff` to `16'hff00`, and `smoke.sh build/netlist/planted_lut` built and
ran it (781 s build, 903 s simulation). The testbench itself passed, and the
dump check failed:

```
check_dump: 176 passed, 8 failed
integration 1 (B 1303) channel 3 packet 0: 94 words differ, first stream word 0 is (1101441, 1281318), model (3108658, 0)
netlist smoke: FAIL
```

## 4 Failures and open points

- The netlist is simulated without delays. Verilator is two-state, so
  unknown values cannot show, and `TRELLIS_FF` starts at its set or reset
  value as after configuration.
- Verilator lists 75,081 `PINMISSING` warnings (the unused `M` and `CE`
  inputs of `TRELLIS_FF` and unused RAM and multiplier pins) and 14
  `UNOPTFLAT` warnings on the CRC registers of the link receivers, where
  bits of one vector feed each other through LUTs.
- Loop cases and reset events are not run on the netlist.
- Other checks were shown to fail on bad inputs in scratch copies. A flow
  script with an added `opt_clean -purge` stopped the run. So did a missing
  `tests/top/run.py`, a RAM with `CLKAMUX("INV")`, a RAM with widths 36 and
  9, a `sim.log` without the lock lines and a dump without integration 1.
  The netlist binary given `core_reset.json` printed
  `ERROR: slot 150 has reset events, which the netlist build does not run`.

## 4 Run of 1c27d82

`tests/netlist/smoke.sh build/netlist2` was run again from a clean build
folder on the content of `1c27d82`, whose testbench has the host sweep and
the PHY model on the management pins, with 8 build jobs while a CI dry run
shared the machine.

```
smoke.sh: synthesis 225 s
prepare.py: 144 DP16KD, 1 DP16KD_W36R18
smoke.sh: build 521 s, 75146 warnings
smoke.sh: simulation 662 s
check_dump: 184 passed, 0 failed
expect.py: locked at slots 16,16,16, anchored at slot 16, dumps 0:B92, 1:G92, lock losses 0
netlist smoke: PASS
```

Its `dump.txt` is identical to that of the RTL run of section 3. The
script now redoes the synthesis and the build when the content of their
inputs changes, not their dates.

## 5 Run of 910a1da

`make netlist-smoke` was run on the content of `67b8f77` (the design of
`910a1da`, the layout of `pnr-grade8-seeds-910a1da.md`) beside place and
route, the top-level scenarios and the loop latency run.

```
prepare.py: 144 DP16KD, 1 DP16KD_W36R18
smoke.sh: build 875 s, 75233 warnings
smoke.sh: simulation 402 s
check_dump: 184 passed, 0 failed
expect.py: locked at slots 16,16,16, anchored at slot 16, dumps 0:B92, 1:G92, lock losses 0
netlist smoke: PASS
```

The RTL binary of the same tree (`L300_X0_Y1` of `make top-all`) was run on
the same generated case and passed `check_dump` 184 of 184. Its `dump.txt`
is identical to the netlist run's. The weight link frame times of the two
runs were not compared this time.

After the testbench's two waits for quiet transmit pins became one task
(`6f9961f`), the smoke test was run again on that commit: build 720 s,
simulation 501 s, `check_dump` 184 passed, 0 failed, `netlist smoke: PASS`,
and its `dump.txt` is identical to the RTL run's of section 5.

## 6 Run of 187f3c7

`make netlist-smoke` on the RTL of `187f3c7` (the layout of
`pnr-grade8-seeds-187f3c7.md`):

```
smoke.sh: synthesis 135 s
prepare.py: 144 DP16KD, 1 DP16KD_W36R18
smoke.sh: build 820 s, 75698 warnings
smoke.sh: simulation 460 s
check_dump: 184 passed, 0 failed
expect.py: locked at slots 16,16,16, anchored at slot 16, dumps 0:B92, 1:G92, lock losses 0
netlist smoke: PASS
```

The dump was not compared with an RTL run of the same case this time.

## 7 Run of 81a98e1

The 1,024-word element FIFOs map to four DP16KD each, written and read 18
bits wide, a configuration that `prepare.py` refused
(`has widths 18 and 18`), so the first run on the new RTL failed before the
build. `tests/netlist/DP16KD_R18.v`, which replaces the model of the block
written 36 and read 18 bits wide, now models both, and `prepare.py` drops
the INITVAL parameters of such a cell only when they are all zero. A copy of
the netlist with one INITVAL digit set is refused
(`rx_elem_a.fifo.memory.0.0 has INITVAL_05 set`, exit 1), and
`--check-only --plant-fault` fails `check_dump` (183 passed, 1 failed).

`make netlist-smoke` on the RTL of `81a98e1`:

```
prepare.py: 140 DP16KD, 9 DP16KD_R18
smoke.sh: build 779 s, 75711 warnings
smoke.sh: simulation 413 s
check_dump: 184 passed, 0 failed
expect.py: locked at slots 16,16,16, anchored at slot 16, dumps 0:B92, 1:G92, lock losses 0
netlist smoke: PASS
```

The run with the two separate models of the 18-bit blocks before the merge
gave the same `check_dump` and `expect.py` lines (build 769 s, simulation
446 s). The dump was not compared with an RTL run of the same case.

## 8 Run of aeb55ee

`make netlist-smoke` on the RTL of `aeb55ee` (two correlator channels a
cycle on grade 7 only, so the grade-8 netlist keeps its 8 correlator EBRs,
the held loop disable and the bridge's header check), beside place and
route and `make top-all`:

```
prepare.py: 140 DP16KD, 9 DP16KD_R18
smoke.sh: build 1063 s, 75715 warnings
smoke.sh: simulation 452 s
check_dump: 184 passed, 0 failed
expect.py: locked at slots 16,16,16, anchored at slot 16, dumps 0:B92, 1:G92, lock losses 0
netlist smoke: PASS
```

The smoke case has no loop disable, so the netlist run does not exercise
the held disable. The dump was not compared with an RTL run of the same case.
