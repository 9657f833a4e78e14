# CI suite from a clean clone

`.ci/run` was run on commit `dc523bc` in a fresh clone under /tmp, with `CI=true`, an empty `HOME` and the environment cleared except `PATH`, while other work shared the machine's 15 cores. It ended with

```
PASS build 2578s
PASS top 463s
PASS four_state 225s
PASS mutation 478s
PASS lint 8s
PASS model 8s
PASS pair_schedule 4s
PASS unit_cov 427s
PASS unit_rx 96s
PASS unit_core 68s
PASS unit_dump 249s
PASS pincheck 7s
PASS clockcheck 0s
13 passed, 0 failed
```

The suite takes about 44 minutes, set by the place and route of the build check (43 minutes); the other checks run beside it and finish within 16 minutes. The 20-minute aim is not met.

An earlier clean-clone run at `cf593c5` failed the top-level check in 2 s, because `tests/top/run.py` opened its build log before creating the folder; inside the working tree the folder already existed. The fix is in `b17cbc1`. The same run showed `clock_stop` failing on the link FIFO flush, which `dc523bc` fixes.

| Run | Commit | top | Other checks | Build |
|-----|--------|-----|--------------|-------|
| 1 | `cf593c5` | FAIL, log folder missing; `clock_stop` failing when run by hand | pass | stopped before routing ended |
| 2 | `dc523bc` | 9 of 9 scenarios | pass | pass, routing checksum `0xb5606424`, the same as the working-tree run |

The checks of run 2 reported the counts below.

| Check | Result |
|-------|--------|
| model | 65 passed |
| unit_cov | 255,816 passed, 0 failed |
| unit_rx | 327 passed, 0 failed |
| unit_core | 102 passed, 0 failed |
| unit_dump | 26,399 passed, 0 failed |
| pair_schedule | 18 passed, 0 failed |
| mutation | 5 passed, 0 failed |

The top-level scenarios of run 2 are listed below with the model checker's counts.

| Scenario | Packets | Dumps (integration: good or bad, packets, c = cut) |
|----------|---------|-----------------------------------------------------|
| nominal | 368 | 0:B92, 1:G92, 2:G92, 3:G92 |
| crc_first_last | 276 | 0:B92, 1:G92, 2:B92 |
| sample_number_error | 184 | 0:B92, 1:G92 |
| clock_stop | 184 | 0:B92, 1:G92 |
| beam_lag_10us | 184 | 0:B92, 1:G92 |
| step_after_swap | 184 | 0:B92, 2:G92 (1 abandoned) |
| core_reset | 184 | 0:B92, 1:G92 |
| eth_reset | 173 | 0:Bc81, 1:G92 |
| rx_reset | 276 | 0:B92, 1:B92, 2:G92 |

Integration 0 is bad in every scenario because it is the first after a core reset.

Not run in CI: `make model` (the Murphi models, about 5.5 minutes, run separately on the models of `f83c3bd`, unchanged since, with every variant failing as expected), and any seed other than the committed one.

## Run of 53bb5fb with every unit in

`tests/run_all.sh` was run with `CI=true` in a fresh worktree of `53bb5fb`
while four place-and-route processes and other simulations shared the
machine, so the times are upper figures. The top-level testbench of that
commit did not yet write the weight receiver's log, which the dump checker
had started to require, so the top-level check and the four-state run
failed there; both were run again later on the testbench of `f2b662f`.

```
PASS build 337s
PASS lint 30s
PASS model 51s
PASS pair_schedule 10s
PASS unit_core 99s
PASS unit_reg 53s
PASS unit_rx 198s
PASS unit_cov 611s
PASS unit_dump 356s
PASS unit_host 101s
PASS unit_sdram 168s
PASS unit_solver 143s
PASS unit_weight 51s
PASS hold 50s
PASS pincheck 12s
PASS clockcheck 1s
PASS mutation 1020s
FAIL four_state 840s
FAIL top (check_dump: weight_receiver.log missing)
```

With the testbench of `f2b662f` and the design of `a89c0a3`, the nine
scenarios of `tests/cases/top` passed (`9 passed, 0 failed` in 1,031 s with
`-j 9`, nominal 726 s). The whole suite was not timed after that change.

## Run of 43a38c4

`.ci/run` was run with no `HOME` and `CI=true` in a fresh worktree of
`43a38c4`, the design of `c512a4d` with the testbench of this landing,
while the place-and-route run of `c512a4d` (four nextpnr processes) and
other top-level simulations shared the 15-core machine (load average 6 to
16), so the times are upper figures. The top-level check now runs 14
scenarios, `loop_short` among them, and builds its two testbench variants
in parallel.

```
PASS build 330s
PASS top 2330s
PASS four_state 492s
PASS mutation 848s
PASS lint 18s
PASS model 101s
PASS pair_schedule 7s
PASS unit_cov 507s
PASS unit_rx 163s
PASS unit_core 66s
PASS unit_reg 32s
PASS unit_weight 35s
PASS unit_solver 94s
PASS unit_sdram 101s
PASS unit_host 71s
PASS unit_dump 301s
PASS hold 44s
PASS crossings 50s
PASS pincheck 8s
PASS clockcheck 1s
```

In the top-level check the two builds took 477 and 500 s side by side, the
thirteen shorter scenarios 340 to 820 s of simulation each, and
`loop_short` 1,813 s (check_loop 8,880 passed, 0 failed). The suite ended
with `20 passed, 0 failed` after 2,333 s (38.9 min), over the 20-minute
aim: `loop_short` alone, the 25-integration closed loop that CI must run,
takes longer than 20 minutes with its build on this machine.

## Run of d2a247c

`d2a247c` brought the top-level simulation speed of `sim-speed.md`, one
shared build with split C++ functions, `loop_short` at `L` = 300, and
`nominal`, `reset_each` and `drift_all` back in the CI set. `.ci/run` was
run with `CI=true`, an empty `HOME` and only `PATH` in the environment, in a
fresh worktree, while the 10-ms loop run, a Murphi model check (two threads)
and a pytest run shared the machine (load average 13 to 20 on 15 cores).

```
PASS build 326s
PASS top 1219s
PASS four_state 557s
PASS mutation 912s
PASS lint 17s
PASS model 88s
PASS pair_schedule 9s
PASS unit_cov 569s
PASS unit_rx 168s
PASS unit_core 92s
PASS unit_reg 45s
PASS unit_weight 38s
PASS unit_solver 136s
PASS unit_sdram 156s
PASS unit_host 92s
PASS unit_dump 316s
PASS hold 46s
PASS crossings 63s
PASS pincheck 10s
PASS clockcheck 0s
20 passed, 0 failed
```

The suite took 1,221 s, 21 s over the aim. In the top-level check the build
took 92 s, and `loop_short` simulated for 1,071 s (`check_loop` 7,629
passed, 0 failed), ending the check. The 16 other scenarios took 222 to
762 s each. `nominal`, `reset_each` and `drift_all` (746 to 762 s) were put
back under `make top-all` after this run, to leave the cores to
`loop_short`.

## Run of f4df278

`f4df278` left `nominal`, `reset_each` and `drift_all` to `make top-all`
and schedules the SDRAM model's output levels only when they change. The
dry run was made as before, with the 10-ms loop run sharing the machine for
its first eight minutes.

```
PASS build 282s
PASS top 1070s
PASS four_state 472s
PASS mutation 793s
PASS lint 16s
PASS model 90s
PASS pair_schedule 6s
PASS unit_cov 493s
PASS unit_rx 142s
PASS unit_core 79s
PASS unit_reg 40s
PASS unit_weight 36s
PASS unit_solver 127s
PASS unit_sdram 143s
PASS unit_host 71s
PASS unit_dump 283s
PASS hold 35s
PASS crossings 48s
PASS pincheck 7s
PASS clockcheck 1s
20 passed, 0 failed
```

The suite took 1,073 s (17.9 min), within the 20-minute aim by 127 s. The
build of the top-level testbench took 98 s and `loop_short` simulated for
958 s (`check_loop` 7,629 passed, 0 failed), again the longest step.

| Run | Suite | Top-level check | `loop_short` simulation | Build |
|---|---|---|---|---|
| `43a38c4` | 2,333 s | 2,330 s | 1,813 s (`L` = 350) | 477 and 500 s |
| `d2a247c` | 1,221 s | 1,219 s | 1,071 s (`L` = 300) | 92 s |
| `f4df278` | 1,073 s | 1,070 s | 958 s | 98 s |

The margin rests on `loop_short`, whose time grows with the machine's
load. Not measured on the CI machine itself.

## Run of 1c27d82

`1c27d82` added `host_access` to the CI set and the PHY model on the
management pins. The dry run was made as before, with the netlist smoke
simulation (one core) sharing the machine.

```
PASS build 281s
PASS top 1083s
PASS four_state 466s
PASS mutation 755s
PASS lint 16s
PASS model 91s
PASS pair_schedule 6s
PASS unit_cov 466s
PASS unit_rx 126s
PASS unit_core 77s
PASS unit_reg 42s
PASS unit_weight 35s
PASS unit_solver 112s
PASS unit_sdram 119s
PASS unit_host 64s
PASS unit_dump 239s
PASS hold 31s
PASS crossings 45s
PASS pincheck 7s
PASS clockcheck 1s
20 passed, 0 failed
```

The suite took 1,086 s (18.1 min). The testbench build took 216 s this
time, beside the other checks' own builds, and `loop_short` simulated for
854 s; `host_access` took 318 s.

| Run | Suite | Top-level check | `loop_short` simulation | Build |
|---|---|---|---|---|
| `f4df278` | 1,073 s | 1,070 s | 958 s | 98 s |
| `1c27d82` | 1,086 s | 1,083 s | 854 s | 216 s |

## Run of cbf57e1

`cbf57e1` takes the requests of the host status check from the host log's
own pairing and merges two testbench blocks on the core reset's edge. The
dry run was made as before, with nothing else on the machine.

```
PASS build 250s
PASS top 1143s
PASS four_state 450s
PASS mutation 771s
PASS unit_cov 460s
PASS unit_dump 288s
(14 shorter checks passed, 115 s or less each)
20 passed, 0 failed
```

The suite took 1,145 s (19.1 min), 55 s inside the aim. The testbench build
took 202 s beside the other checks' builds and `loop_short` 922 s of
simulation, more than in the run of `1c27d82`, so the margin is thin and
varies by about a minute from run to run.

| Run | Suite | Top-level check | `loop_short` simulation | Build |
|---|---|---|---|---|
| `1c27d82` | 1,086 s | 1,083 s | 854 s | 216 s |
| `cbf57e1` | 1,145 s | 1,143 s | 922 s | 202 s |

## Run of 35de170

`35de170` carries the aligner, weight handoff and `CONTROL` repairs, and
the CI set gains `aligner_outage_lag` and `aligner_late_step`, 17
scenarios in all. The dry run was made as before in a fresh worktree, with
`env -i PATH="$PATH" CI=true HOME= .ci/run`, while a loop latency run used
one other core. This session's machine has 15 cores and no other load.

```
PASS build 182s
PASS top 671s
PASS four_state 196s
PASS mutation 389s
PASS unit_cov 271s
PASS unit_dump 113s
(14 shorter checks passed, 75 s or less each)
20 passed, 0 failed
```

The suite took 672 s (11.2 min). The testbench build took 123 s,
`loop_short` 541 s of simulation and the two new scenarios 98 and 103 s.
The drop from 1,145 s is mostly the machine: `loop_short` ran 587 s in
`make top-all` on the same design beside other work. How the time moves on
a slower or busier CI machine was not measured.

| Run | Suite | Top-level check | `loop_short` simulation | Build |
|---|---|---|---|---|
| `cbf57e1` | 1,145 s | 1,143 s | 922 s | 202 s |
| `35de170` | 672 s | 671 s | 541 s | 123 s |

## Run of 7182bec

`7182bec` carries the aligner's rules 1, 2 and 5 (RTL of `187f3c7`), 745
model tests and the 538 checks of the core unit bench, and the CI set gains
`aligner_crc_before_boundary`, 18 scenarios in all. The dry run was made in
a fresh worktree with `env -i PATH="$PATH" CI=true HOME= .ci/run`, with no
other work on the machine.

```
PASS build 211s
PASS top 841s
PASS four_state 292s
PASS mutation 473s
PASS unit_cov 312s
PASS unit_dump 146s
(14 shorter checks passed, 86 s or less each)
20 passed, 0 failed
```

The suite took 843 s (14.1 min). The testbench build took 172 s,
`loop_short` 661 s of simulation and `aligner_crc_before_boundary` 143 s.

| Run | Suite | Top-level check | `loop_short` simulation | Build |
|---|---|---|---|---|
| `35de170` | 672 s | 671 s | 541 s | 123 s |
| `7182bec` | 843 s | 841 s | 661 s | 172 s |

The same machine ran `loop_short` in 541 s before; the longer times of
every check suggest a slower machine this session rather than the one new
scenario, which ran beside `loop_short` on another core. This was not
checked further.

## Run of 6d7100a

`6d7100a` carries the 1,024-word element FIFOs, `B` = 13 and `R` = 10, the
rule-5 wait for an unread record and the dump formatter's new outstanding
count (RTL of `81a98e1`), 802 model tests and 622 checks of the core unit
bench, and the CI set gains `aligner_skip_lag`, 19 scenarios in all. The dry
run was made in a fresh worktree with `env -i PATH="$PATH" CI=true HOME=
.ci/run`, while one nextpnr process of the release run was still routing.

```
PASS build 166s
PASS top 708s
PASS four_state 211s
PASS mutation 404s
PASS unit_cov 269s
PASS unit_dump 115s
(14 shorter checks passed, 75 s or less each)
20 passed, 0 failed
```

The suite took 711 s (11.9 min). The testbench build took 140 s,
`loop_short` 562 s of simulation and `aligner_skip_lag` 108 s.

| Run | Suite | Top-level check | `loop_short` simulation | Build |
|---|---|---|---|---|
| `7182bec` | 843 s | 841 s | 661 s | 172 s |
| `6d7100a` | 711 s | 708 s | 562 s | 140 s |

## Run of bc9ffa6

`bc9ffa6` carries the RTL of `aeb55ee` (two correlator channels a cycle on
grade 7, the held loop disable, the bridge's header check), the core unit
bench with its grade-7 build and loop pulse (701 checks), the new CI check
`unit_loop_disable` and a third lint run with the grade-7 parameters. The
top-level CI set is unchanged at 19 scenarios. The dry run was made in a
fresh worktree with `env -i PATH="$PATH" CI=true HOME= .ci/run`, while one
nextpnr process of the release run was still routing.

```
PASS top 956s
PASS mutation 587s
PASS four_state 472s
PASS unit_cov 386s
PASS build 284s
PASS unit_dump 166s
(15 shorter checks passed, 92 s or less each, unit_core 78 s and unit_loop_disable 57 s among them)
21 passed, 0 failed
```

The suite took 958 s (16.0 min). The testbench build took 187 s,
`loop_short` 744 s of simulation and `aligner_skip_lag` 145 s. The same
scenario simulated in 591 s in `make top-all` on `aeb55ee` an hour before,
beside other runs. The cause of the rise from 562 s was not measured, and
the suite was not run on an idle machine.

| Run | Suite | Top-level check | `loop_short` simulation | Build |
|---|---|---|---|---|
| `6d7100a` | 711 s | 708 s | 562 s | 140 s |
| `bc9ffa6` | 958 s | 956 s | 744 s | 187 s |
