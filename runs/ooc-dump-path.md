# Out-of-context timing of dump_path

## 1 Run

`dump_path` (dump formatter, frame FIFO, transmit MAC and RGMII output cells) was synthesized and routed alone at BEAMS = 72 and LANES = 28 with `scripts/ooc_eth.sh <seed>`. The script runs Yosys 0.69 `synth_ecp5` and nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 166`, so `core_clk` and `eth_clk` are both constrained to 166 MHz. Seed 1 is the default.

nextpnr places ODDRX1F only next to a pad, and the out-of-context mode inserts no pads. The script therefore replaces the six ODDRX1F cells of `rgmii_tx` by two fabric registers each. The path from the MAC registers into those stand-ins is timed. The output cells themselves, the pads and the TXC branch on `eth_clk90` (constant data) are not.

## 2 Results

The final source gives the figures below on three seeds.

| Seed | core_clk fmax | eth_clk fmax | LUT4 (logic + carry) | DFF   | DP16KD | MULT18X18D |
|------|---------------|--------------|----------------------|-------|--------|------------|
| 1    | 174.95 MHz    | 180.12 MHz   | 1,383 (1,159 + 224)  | 1,048 | 2      | 0          |
| 2    | 172.29 MHz    | 180.44 MHz   | 1,383 (1,159 + 224)  | 1,048 | 2      | 0          |
| 3    | 177.18 MHz    | 184.33 MHz   | 1,383 (1,159 + 224)  | 1,048 | 2      | 0          |

Lines from the seed 1 report:

```
Info:     Total LUT4s:      1383/83640     1%
Info: 	              DP16KD:       2/    208     0%
Info: Max frequency for clock  'eth_clk': 180.12 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'core_clk': 174.95 MHz (PASS at 166.00 MHz)
```

A hierarchical synthesis (`synth_ecp5 -noflatten`, not placed) splits the logic as follows. Each CCU2C counts as two LUTs, and the FIFO figures include its synchronizers.

| Unit             | LUT4 | CCU2C | DFF | DP16KD |
|------------------|------|-------|-----|--------|
| dump_formatter   | 888  | 82    | 748 | 0      |
| frame_fifo       | 94   | 30    | 135 | 2      |
| eth_tx and crc32 | 312  | 0     | 153 | 0      |

The total of about 1,400 LUTs is within the budget of 3,000. The frame FIFO holds 512 words of 69 bits in two DP16KD.

## 3 Timing closure

The first run failed on the core clock at 132.86 MHz. The path ran from `packet_words` through the frame-size adder and the free-space comparison into the state register and its wide fan-out. The words left in the channel are now kept in a register, so the packet size and the final-packet test need no carry chain, and the free-space test is registered in the wait state. The FIFO free count lags a commit by one cycle, and the formatter tests it no sooner than two cycles after a commit, so the registered test never sees a stale count.

That run passed at 166.86 MHz. The next path went from `packet_words` through the IP length adder and the checksum term multiplexer into the checksum accumulator. Registering the IP and UDP lengths removed it, but the following run reached only 148.94 MHz. The new limit was six LUT levels from the cut and final-packet logic into counter clock enables. The cut is now latched unconditionally and resolved against a registered final-packet flag when the flags word is written. The read issue uses a down-counter with a registered "more to issue" flag and a registered "no reads outstanding" flag, and the header word is selected directly by the step counter.

The runs are listed in the table below. The last row is seed 1, and the earlier runs used nextpnr's default seed, before the script took a seed argument.

| Source state                              | core_clk        | eth_clk      |
|-------------------------------------------|-----------------|--------------|
| First version                             | 132.86 MHz FAIL | 179.69 MHz   |
| Registered word count and free-space test | 166.86 MHz      | 179.76 MHz   |
| Registered IP and UDP lengths             | 148.94 MHz FAIL | not recorded |
| Registered cut, issue and header select   | 174.95 MHz      | 180.12 MHz   |

The Ethernet clock is limited by the DP16KD clock-to-output time (4.26 ns) into the MAC word load. It runs at 125 MHz in the design, so the EBR output register was not enabled.

## 4 Clock crossings

The crossings are the Gray-coded frame count (core to Ethernet), the Gray-coded read pointer (Ethernet to core) and the two reset paths, each into a `sync_bit` or `reset_sync`. nextpnr reports the longest routed crossing in each direction. These paths are not constrained, and the figures are routed delays only.

| Direction                | Longest path                                      | Delay   |
|--------------------------|---------------------------------------------------|---------|
| core_clk to eth_clk      | write reset to the read-side reset synchronizer   | 1.59 ns |
| eth_clk to core_clk      | read pointer to its synchronizer                  | 0.97 ns |

Both are far below one period of the receiving clock, so a Gray code word is never captured across two of its values.

## 5 Not checked

nextpnr-ecp5 gives no hold analysis in this flow. The RGMII output timing (TXC against TXD and TX_CTL at the pins) is not analysed, because the output cells and pads are absent out of context. The grade 7 part and the 36- and 37-lane parameter sets were not routed here. Those geometries were run only in simulation.
