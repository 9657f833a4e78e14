# Loop latency at 10-ms integrations

`make loop-latency` ran the `loop_latency` scenario in Verilator: L = 2,963
(10-ms integrations), all four channels, the full 288-frame sets on the
weight link, 35,580 time samples (about 120 ms), with the beamformer model
forming every beam at run time. The design was built from the working tree
between commits `edecf83` and `87d7856`, with the testbench of `f2b662f`
(the register file and SDRAM timing changes made after it were not in the
build), and with a copy of the SDRAM testbench model patched to drive DQ
through a plain enabled assignment. The committed `tb/top/sdram_model.sv`
drives DQ through strength-qualified assignments that Verilator resolves to
zero, so in the committed tree every set carries zero weights and this run
is not reproduced by it. The run took 5,316 s on a shared machine.

The testbench measures, for every solved integration, the time from the
end of the integration's last frame on all three receive links to the end
of the last CRC word of the set that carries its corrections, split at
probes of the design's internal signals.

```
tb_top: loop latency in us, integration, total, then lag (elements to beam, before the start),
        receive, drain and swap, correlation stream, solver, handoff and first read, 288 frames
  latency 2   1084.6     9.4    0.2    5.9   46.9  204.3    0.1  827.2
  latency 11  1082.5     9.4    0.2    5.9   46.9  204.3    0.1  825.0
tb_top: loop latency measured on 10 integrations, 0 over 2000.0 us
```

| Step | Budget (specification, section 12) | Measured |
|---|---|---|
| Beam lag behind the elements | 10 us | 9.4 us |
| Deserialize, CRC, link FIFO, aligner | 5 us | 0.2 us |
| Last vectors through the lanes, bank swap | 5 us | 5.9 us |
| Correlation stream and solver | 400 us | 46.9 + 204.3 us |
| Handoff and first SDRAM read | 10 us | 0.1 us |
| Stream 288 weight frames | 823 us | 825.0 to 827.2 us |
| Total | 1.253 ms | 1.0825 to 1.0846 ms |
| Budget | 2 ms | met on all 10 integrations |

The lane drain and swap took 5.9 us against its 5-us line; the total is
well inside both the derived 1.253 ms and the 2-ms bound.

In the same run `check_loop` matched every beam sent (35,580 slots) and
every weight set on the wire (sets 2 to 11, the model's solves of
integrations 2 to 11) with the model, and failed 10 of 35,627 checks: the
gains read back after each set differ from the model's committed gains (for
example 16,443 against 16,423 after set 2), while the corrections derived
from those gains, and so the sets, agree. The likely cause, found after
this record was first written and not yet fixed: the register file drops
`gain_read` one cycle after `gain_done`, the solver starts a second read in
that cycle, and the real part of `GAIN[j]` returns the gain of element
`j - 1`.

## Run of c40bc8c

`make loop-latency` was run again on commit `c40bc8c`, whose register file
pulses its gain reads and whose SDRAM testbench model drives DQ through one
enabled assignment per byte lane under Verilator, so this run is reproduced
by the committed tree. It took 4,727 s on a shared machine, 400 s of it for
the stimulus and the build. Every latency figure is the same as above to
0.1 us, and `check_loop` passed every check:

```
  latency 2   1084.6     9.4    0.2    5.9   46.9  204.3    0.1  827.2
  latency 11  1082.5     9.4    0.2    5.9   46.9  204.3    0.1  825.0
tb_top: loop latency measured on 10 integrations, 0 over 2000.0 us
PASS loop_latency  4292 s  check_dump: 1104 passed, 0 failed; check_loop: 35627 passed, 0 failed
```

| Check | Before (`87d7856` build, patched SDRAM model) | After (`c40bc8c`) |
|---|---|---|
| Loop latency, 10 integrations | 1.0825 to 1.0846 ms | 1.0825 to 1.0846 ms |
| check_loop | 35,617 passed, 10 failed (gains) | 35,627 passed, 0 failed |

Not checked: the latency at 100-ms integrations; the later commits, which
keep the weight link's clock running through resets (`2e6a80c`) and send
no set before the first commit after a core reset.

## Run of 6ad5071

`make loop-latency` was run on commit `6ad5071`, the design of `c512a4d`,
which sends no set under tag 0 and keeps the weight link's clock running
through resets. Tag 0 settled at 4,197.7 us, the testbench wrote `H_TABLE`
and `COMMIT` 145.7 us later, and the commit took effect at the next
boundary (10,445.7 us), so integration 1 carried the refresh set and
integrations 2 to 11 were solved, as before. The run took 6,565 s beside
other work, 415 s of it for the build. The latency figures equal those of
`c40bc8c` to 0.1 us.

```
  latency 2   1084.6     9.4    0.2    5.9   46.9  204.3    0.1  827.2
  latency 11  1082.5     9.4    0.2    5.9   46.9  204.3    0.1  825.0
tb_top: loop latency measured on 10 integrations, 0 over 2000.0 us
PASS loop_latency            6097 s +   42 s  check_dump: 1104 passed, 0 failed; check_loop: 35637 passed, 0 failed
```

| Check | `c40bc8c` | `6ad5071` |
|---|---|---|
| Loop latency, 10 integrations | 1.0825 to 1.0846 ms | 1.0825 to 1.0846 ms |
| check_loop | 35,627 passed, 0 failed | 35,637 passed, 0 failed |

The testbench of `6ad5071` predates the speed changes of `sim-speed.md`,
which leave the design untouched. Not checked: the latency at 100-ms
integrations.

## Run of 67b8f77

`make loop-latency` was run again on a fresh worktree of `67b8f77`, the
design of `910a1da` with the aligner, weight handoff and `CONTROL` repairs
and the settled flag one cycle later, beside the top-level scenarios, the
netlist smoke test and a CI dry run. The build took 139 s and the
simulation 2,262 s.

```
  latency 2   1084.6     9.4    0.2    5.9   46.9  204.3    0.1  827.2
  latency 11  1082.5     9.4    0.2    5.9   46.9  204.3    0.1  825.0
tb_top: loop latency measured on 10 integrations, 0 over 2000.0 us
PASS loop_latency            2262 s +   23 s  check_dump: 1104 passed, 0 failed; check_loop: 35648 passed, 0 failed
```

| Check | `6ad5071` | `67b8f77` |
|---|---|---|
| Loop latency, 10 integrations | 1.0825 to 1.0846 ms | 1.0825 to 1.0846 ms |
| check_loop | 35,637 passed, 0 failed | 35,648 passed, 0 failed |

The 11 further checks come from the frame order check of `check_loop`,
one per set. Not checked: the latency at 100-ms integrations.

## Run of 81a98e1

`make loop-latency` was run on `81a98e1`, with the 1,024-word element FIFOs,
the aligner's new limits and the dump formatter's new outstanding count,
beside place and route and the top-level scenarios. The build took 154 s
and the simulation 2,457 s.

```
  latency 2   1084.6     9.4    0.2    5.9   46.9  204.3    0.1  827.2
  latency 11  1082.5     9.4    0.2    5.9   46.9  204.3    0.1  825.0
tb_top: loop latency measured on 10 integrations, 0 over 2000.0 us
PASS loop_latency            2457 s +   19 s  check_dump: 1104 passed, 0 failed; check_loop: 35648 passed, 0 failed
```

| Check | `67b8f77` | `81a98e1` |
|---|---|---|
| Loop latency, 10 integrations | 1.0825 to 1.0846 ms | 1.0825 to 1.0846 ms |
| check_loop | 35,648 passed, 0 failed | 35,648 passed, 0 failed |

Not checked: the latency at 100-ms integrations.

## Run of aeb55ee

`make loop-latency` was run on `aeb55ee`, with the held loop disable and
the bridge's header check (the grade-8 correlator is unchanged), beside place
and route and `make coverage`. The build took 177 s and the simulation
2,697 s.

```
  latency 2   1084.6     9.4    0.2    5.9   46.9  204.3    0.1  827.2
  latency 11  1082.5     9.4    0.2    5.9   46.9  204.3    0.1  825.0
tb_top: loop latency measured on 10 integrations, 0 over 2000.0 us
PASS loop_latency            2697 s +   28 s  check_dump: 1104 passed, 0 failed; check_loop: 35648 passed, 0 failed
```

| Check | `81a98e1` | `aeb55ee` |
|---|---|---|
| Loop latency, 10 integrations | 1.0825 to 1.0846 ms | 1.0825 to 1.0846 ms |
| check_loop | 35,648 passed, 0 failed | 35,648 passed, 0 failed |

Not checked: the latency at 100-ms integrations, and any latency on grade 7.
