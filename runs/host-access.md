# Host access sweep at the top level

The loop cases reach the registers they need through the RGMII pins, but no
scenario wrote the SDRAM window, sent a management frame or an ARP request,
and the shadow registers' clamps were not read back at the top level. The
scenario `host_access` (`+host_access=1`, `tb/top/README.rst`, section 3)
adds a sweep of those accesses to a plain run of 1,500 slots at `L` = 300,
with a clause 22 PHY model (`tb/top/mdio_phy.sv`) on the management pins.

## Runs

Both runs used `python3 tests/top/run.py host_access` on the working tree
that became the commit of this record. The build took 222 s on 4 jobs.

```
[4505.900 us] host access: 95 checks
tb_top: host 276 responses, 0 errors, 277 bridge frames at the PHY
PASS host_access              338 s +    1 s  check_dump: 368 passed, 0 failed; dumps 0:B92, 1:G92, 2:G92, 3:G92
```

The 95 checks are the refused SDRAM write before tag 0 settled (status 2,
no word executed), the executed write after it, the 64 words read back
through the bridge and from the SDRAM model, 19 register writes and reads,
`LENGTH_ACTIVE`, three MDIO frames and the ARP reply.

A copy of the tree whose register file clamps a reference beam to 70
instead of 71 failed as it should:

```
FAIL host_access              232 s +    0 s  simulation failed (exit 1): [4298.450 us] ERROR: host access: 0x0024 written with 0x00007f7f reads 0x00004646, not 0x00004747
```

| Check | Before | After |
|---|---|---|
| SDRAM window writes through the pins at the top level | none | 64 words refused, then written and read back |
| MDIO frames at the top level | none | 1 write, 2 reads, checked at the PHY model |
| ARP at the top level | none | 1 request, reply checked |
| Register clamps read back at the top level | none | `LENGTH`, `REFERENCE_BEAMS`, `SOLVER_GAIN`, `WEIGHT_LATENCY` |

Not covered: the network registers are only rewritten with the values they
hold, a full base set is never loaded through the pins (the loop cases use
the SDRAM model's backdoor), and no access meets a domain reset here.
