# Weight handoff after a solver-reset cut, PHY reset bit, core reset write

Three faults were seen at the top level on `d9d73c0`: the sets after a
solver reset that cut a set after an odd number of frames went out with
their frames swapped in pairs, a write of `CONTROL` bit 16 left the PHY in
reset until a board reset, and the write of `CONTROL` bit 15 was never
answered.

## 1 Causes and fixes

The weight corrector started every set in frame-buffer half 0, while the
transmitter sends the halves in turn from its last handshake reset, which a
solver reset does not reset. After a cut of 177 frames the transmitter
waited for half 1 while the corrector filled half 0. The corrector now keeps
the half after its last accepted post and resets it with the handshake
(`8cd245e`).

`CONTROL` bit 16 was a held register bit that drove `phy_reset_n`, and bit
15 pulsed the core reset five cycles after the write, which cleared the
bridge before it queued the response. Both resets now start only after the
write's response has left the response FIFO and 256 more core cycles have
passed, or 2^14 cycles after the write, and the bridge takes no new request
while a core reset waits. The PHY reset is counted in `clock_reset.v` under
the core reset's own base and ends by itself (`0594d13`). Its request was
registered before the sequencer in `910a1da`, after the place-and-route of
`bece214` missed the core clock on that path (`pnr-grade8-seeds-910a1da.md`).

## 2 Results

`tests/top/run.py -j 5` with the three new scenarios:

| Scenario | `d9d73c0` | `7fd4c07` |
|---|---|---|
| `solver_reset_odd_cut` | FAIL: set 0 cut after 177 frames, then beam 1, beam 0, beam 3, beam 2 and so on; four later sets start, none whole or accepted; `COUNT_SETS_SENT` 2 mid-run and 3 at the end; `STATUS` bit 22 set at the end | Pass: 177 frames cut, both later sets whole and accepted |
| `phy_reset_write` | FAIL: the write is never answered, `phy_reset_n` still low 17.9 ms later, no later request answered | Pass: `phy_reset_n` falls 2.98 us after the write, low for 2,097,153 core cycles, `BOARD_ID` answered 2.7 us after the rise |
| `core_reset_write` | FAIL: the core reset starts 8 ns after the write, which is never answered | Pass: the core reset starts 2.98 us after the write, 1.96 us after its response ends, `WEIGHT_LATENCY` reads 0 after it, one core reset |

`core_reset`, `reset_each`, `eth_reset`, `host_access`,
`murphi_core_reset_stream` and `loop_resets` also passed on `7fd4c07`.
The unit benches gave the counts below.

| Bench | `d9d73c0` | `7fd4c07` |
|---|---|---|
| `tb/unit/weight_run.py` | 100 passed, 10 failed, all in `aborts` | 110 passed |
| `tb/unit/reg_file_run.sh` | Build fails on the new ports | 395 passed |
| `tb/unit/host_run.sh` | Build fails on the new ports | 841 passed |

A planted tail of 0 with `bridge_hold` tied low failed 11 register-file
checks, and a bridge that ignores `hold` failed 5 host checks.

## 3 Not checked

The PHY reset lasts 2^21 + 1 core cycles, one more than a power of two,
which the documents now give. That bit 16 reads 1 while the PHY reset
runs, that a second write restarts it and that writing 0 does nothing are
checked only by the register-file bench, because the host cannot reach the
board meanwhile. A request whose response is under way when a waiting PHY
reset starts loses that response, which no run exercises; its repeat is
answered from the stored response. `phy_reset_write` relies on `L` = 329
and no ppm offset to keep dumps whole at both reset edges. The scenario of
the handoff cut does not disable and enable the loop as the fault was first
seen, because the model does not follow `CONTROL` bit 0; the refresh set
asked for at the next boundary shows the same fault. Grade 7 was not
simulated.
