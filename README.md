# sutherlin-cal

FPGA image of the calibration board of a phased-array-feed beamformer, in
Verilog for the Lattice LFE5U-85F in CABGA554, speed grade 8 first and grade 7
from the same source. The board receives beams and element snapshots of four
coarse channels on three 4-lane 560-Mb/s LVDS links, accumulates the 72-beam
covariance in 28 covariance lanes, correlates every element against the
reference beam of its polarization, and dumps both over gigabit RGMII as UDP
packets. The gain solver, weight corrector, SDRAM controller, weight link and
register bridge are specified and modelled but not yet built in RTL.

The design is described in `doc/specification.rst`, its ports, pins and
registers in `doc/interface.rst` and `doc/pinout.rst`, and the review findings
in `doc/design_review.rst`.

## Test command

```
make test
```

runs the whole CI suite (`tests/run_all.sh`) and ends with one line
`N passed, M failed`. `.ci/run` installs the Python packages (and Debian's
FPGA tools where the image lacks them) and then calls `make test`.

| Check | Command | What it does |
|---|---|---|
| lint | `make lint` | Verilator `-Wall` on the whole RTL, three define sets |
| model | `python3 -m pytest -q model/tests` | Bit-exact model, checker and solver arithmetic |
| pair_schedule | `tests/pair_schedule.sh` | Every pair covered once for 72/28, 72/36, 74/37 |
| unit_cov | `tb/unit/cov_run.sh` | Covariance lane and array against a testbench reference |
| unit_rx | `tb/unit/link_rx_run.sh` | Link receiver at bit level with skew, ppm, errors, resets |
| unit_core | `python3 tb/unit/core_run.py` | Aligner, broadcast, correlator, integration control |
| unit_dump | `tb/unit/dump_run.sh` | Dump formatter, frame FIFO, MAC and RGMII |
| pincheck | `make pincheck` | Every port pinned, banks and standards, 13 bad LPFs rejected |
| clockcheck | `make clockcheck` | LPF clocks against the specification's clock table |
| top | `python3 tests/top/run.py -j 6` | Top-level testbench against the model, nine scenarios |
| mutation | `python3 scripts/mutation.py run ...` | Planted faults of `tests/mutants.csv` must each be caught |
| build | `make ci-build` | Synthesis, place and route at the committed seed, packing |

## Make targets

| Target | Result |
|---|---|
| `make lint` | Lint |
| `make synth` | `build/full/grade$(SPEED)/synth.json` |
| `make pnr` | Place and route at the seed in `scripts/flow/pnr_seed`, no allow-fail option |
| `make pack` | Bitstream under `build/full/` |
| `make pincheck`, `make clockcheck` | Constraint checks |
| `make model` | Murphi models and their broken variants (outside CI, about 5 minutes) |
| `make test` | The CI suite |

`SPEED=7` selects grade 7 and `SEED=n` another seed. A stage is redone when
the content of its inputs changes.

## Status

The table gives where each target of the first release stands. Figures
name the commit and run record they come from.

| Target | State | Figure and source |
|---|---|---|
| Specification, interface, review table | Written | `doc/`, this commit |
| Bit-exact model with pytest suite | Met for the receive, covariance, correlator, grid and dump path; solver and corrector arithmetic | 65 model tests pass, `runs/ci-dry-run.md` |
| Solver convergence figures | From the model | `runs/convergence.md`, k = 3 settles a 1-dB, 10-degree step in 16 integrations to 0.08 dB and 0.6 degrees rms |
| Murphi models | Pass, 14 broken variants caught | `runs/murphi-messages.md`, `runs/murphi-lane-pipeline.md`; `make model` 5.5 min on the models of `f83c3bd`, unchanged since |
| Top-level testbench against the model, four channels, skew, lag, drift, stalls, errors, resets | 9 of 9 scenarios pass | `runs/ci-dry-run.md`, at `dc523bc` |
| Pin plan with every port pinned, banks and standards | Met | `make pincheck`, `doc/pinout.rst` |
| Full design placed and routed on grade 8, committed seed | Met, bitstream packs | `runs/pnr-grade8-closure.md`, seed 1 at `dc523bc`, 23,148 LUT4, 128 EBR, 90 multipliers, 4 PLLs |
| Every clock met on grade 8 | Met on the committed seed, setup only | `runs/pnr-grade8-closure.md`: core 137.65 MHz, eth 135.08 MHz, word clocks 211.8 to 217.8 MHz, RXC 218.2 MHz |
| Hold met | Not checked, nextpnr-ecp5 does not analyse hold | |
| Unit budgets | Covariance array 14,146 of 14,600 LUTs out of context; link receivers 6 EBRs against 4 | `runs/ooc-cov-lane.md` (sources of `cf593c5`), `runs/ooc-link-rx.md` |
| Gain solver, weight corrector and weight link, SDRAM controller, MAC receive, ARP, register bridge | Not built | Specified in `doc/` |
| 2-ms loop latency at 10-ms integrations | Not measured, the loop is not built | Budget derived in the specification, section 12 |
| Grade-7 build, 74-beam build | Not run | |
| CI within 20 minutes | Not met, about 44 minutes, most of it in place and route | `runs/ci-dry-run.md` |

## Known issues

Every missed target, failing test and part not yet built is listed here.

1. The gain solver, weight corrector, weight link, SDRAM controller, MAC
   receive with ARP and the register bridge are not built. Their pins drive
   inactive levels: the weight link's ODDRX2F cells send constant zero, the
   SDRAM has CKE low and CS_n high, MDC is low and MDIO released. The register
   bus is tied idle, so in hardware the registers keep their reset values,
   and simulation reaches them through the `SC_TESTBENCH_REGISTER_PORT`
   define. Synthesis removes most of the register file for that reason.
2. The 2-ms loop latency, the settled flag, the refresh sets, status bit 7
   and `STATUS` bit 22 belong to the units above and are not built or
   measured.
3. Hold timing is not analysed by nextpnr-ecp5 and was not checked. Clock
   crossings are listed in the place-and-route log but not bounded against a
   limit. Only the committed seed was run on the full design.
4. The single covariance lanes are over their per-lane share of 521 LUTs out
   of context (525 to 672); the 28-lane array is within its 14,600. The array
   met 166 MHz out of context on seed 2 and reached 152.7 MHz on seed 3.
   The MULT18X18D internal registers are not used.
5. The link FIFOs take 6 EBRs against the lane receivers' budget of 4,
   because each holds five element frames in two EBRs (review row DR-7).
6. One bit error in a sync word drops the lane's lock, because the following
   sample-number word counts as the second bad sync (review row R-21).
7. The IDDRX2F bit order (first bit on Q0), the DELAYF control behaviour and
   the ODDRX1F edge order are taken from the simulation models, which were
   written from the cell names and ports, and are not confirmed against
   vendor data.
8. The message Murphi model moves an aligner's expected sample number on by
   one after a CRC-bad record, while the RTL, the model and the specification
   take the record's own number plus one. The difference was not rechecked
   in Murphi.
9. The top-level testbench runs at L = 300 only, with one reference-beam
   setting. A commit, board reset against the model, and resets of the
   solver, SDRAM and weight-link domains are not exercised, and review rows
   DR-5 and R-17 have no top-level case.
10. The dump checker only bounds status bits 1, 2, 4 and 6 inside a
    disturbance window, and assumes a relock within 200 time samples.
11. The model's ideal-device emulator (`model/emulate.py`) still sends a cut
    dump's last packet whole, while the RTL mostly ends a cut dump with a
    header-only packet. The checker accepts both.
12. A dump of a bank while it accumulates returns wrong data without a flag.
    Integration control keeps the dump 256 cycles behind the last vector to
    avoid it.
13. The convergence runs draw correlator sums from their expectation, not
    from quantized samples, and cover one polarization.
14. The four-state Icarus run covers 30 time samples and no dump.
