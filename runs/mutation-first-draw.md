# Planted faults, first draw

The first five rows of `tests/mutants.csv` were drawn by `scripts/mutation.py draw` with fixed seeds (20261221 to 20261224) and committed before any of them was run. Four rows sit in RTL with a unit testbench as their check, and one in the constraint file with the pin and clock checks.

`python3 scripts/mutation.py run --table tests/mutants.csv --work build/mutants` at commit `113a45f` gave:

```
mutation: row 1: caught (exit 1)
mutation: row 2: caught (exit 1)
mutation: row 3: caught (exit 1)
mutation: row 4: FAIL, fault not caught by 'tb/unit/dump_run.sh'
mutation: row 5: caught (exit 2)
mutation: 4 passed, 1 failed
```

Row 4 moves the carry of the IP header checksum's second fold from bit 16 to bit 17. The second fold carries only when the folded 16-bit sum lies within 15 of 0xFFFF, and no header of the dump testbench came that close, so the fault was not equivalent but untested. The 72/36 run of the testbench now uses a host address (192.168.171.96) that makes the first packet's header sum 0x2FFFF, which folds twice. After the change:

| Row | File | Fault | Check | Before | After |
|-----|------|-------|-------|--------|-------|
| 1 | integration_control.v | `-` to `+` in the end offset | core unit | caught | caught |
| 2 | stream_aligner.v | `>=` to `>` in the record-present test | core unit | caught | caught |
| 3 | lane_rx.v | bit select 7 to 8 in the sync prefix | link receiver unit | caught | caught |
| 4 | dump_formatter.v | second checksum fold carry bit 16 to 17 | dump unit | not caught | caught |
| 5 | sc_top.lpf | `elem_b_data[1]` LVDS to LVCMOS25 | pin and clock checks | caught | caught |

The dump testbench still passes on the real RTL (17,036 checks at the time). No row was removed or rewritten. CI runs every row and fails unless each is caught.
