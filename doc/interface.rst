===================================================
sutherlin-cal Calibration Board FPGA: Interface
===================================================

1 Ports and pins
================

The top level ``sc_top`` has the ports below. The pin, bank, I/O standard
and settings of every port bit are listed in the document *sutherlin-cal
Calibration Board FPGA: Pinout*, which is generated from the constraint file.

The LVDS links sit on the left and right banks at 2.5 V. The beam link and
element link A share bank 6 (left), and element link B and the weight link
share bank 3 (right). Banks 2 and 7 are unused. Each side of the device has
two CLKDIVF, one following edge clock 0 and one following edge clock 1 of
that side, and the place-and-route tool gives the first edge clock of every
bank edge clock 0. Two receive links in two banks of one side would
therefore both need the same CLKDIVF, so each side's two links share a bank
and use its two edge clocks. The SDRAM and RGMII sit on the top banks 0 and
1 at 3.3 V, and the management pins, board reset and LEDs on the bottom bank
4 at 3.3 V. The forwarded clocks enter on PCLK pins (PCLKT6_0, PCLKT6_1,
PCLKT3_0), RGMII RXC on PCLKT1_0 and the oscillator on the GPLL input A2.

1.1 Port list
-------------

The ports are listed below. An LVDS pair is one port in the RTL, placed on
the true pin of the pair.

=====================  =====  ==========  =====================================
Port                   Dir    Standard    Description
=====================  =====  ==========  =====================================
``osc_25m``            in     LVCMOS33    Board oscillator, 25 MHz
``board_reset_n``      in     LVCMOS33    Board reset, active low
``beam_clk``           in     LVDS        Beam link forwarded clock
``beam_data[3:0]``     in     LVDS        Beam link lanes
``elem_a_clk``         in     LVDS        Element link A forwarded clock
``elem_a_data[3:0]``   in     LVDS        Element link A lanes
``elem_b_clk``         in     LVDS        Element link B forwarded clock
``elem_b_data[3:0]``   in     LVDS        Element link B lanes
``weight_clk``         out    LVDS        Weight link forwarded clock
``weight_data[3:0]``   out    LVDS        Weight link lanes
``sdram_clk``          out    LVCMOS33    SDRAM clock
``sdram_cke``          out    LVCMOS33
``sdram_cs_n``         out    LVCMOS33
``sdram_ras_n``        out    LVCMOS33
``sdram_cas_n``        out    LVCMOS33
``sdram_we_n``         out    LVCMOS33
``sdram_ba[1:0]``      out    LVCMOS33
``sdram_a[12:0]``      out    LVCMOS33
``sdram_dqm[3:0]``     out    LVCMOS33
``sdram_dq[31:0]``     inout  LVCMOS33
``rgmii_txc``          out    LVCMOS33    RGMII transmit clock
``rgmii_tx_ctl``       out    LVCMOS33
``rgmii_txd[3:0]``     out    LVCMOS33
``rgmii_rxc``          in     LVCMOS33    RGMII receive clock
``rgmii_rx_ctl``       in     LVCMOS33
``rgmii_rxd[3:0]``     in     LVCMOS33
``phy_mdc``            out    LVCMOS33    PHY management clock
``phy_mdio``           inout  LVCMOS33    PHY management data
``phy_reset_n``        out    LVCMOS33    PHY reset, active low
``led[3:0]``           out    LVCMOS33    High for link lock (bits 0 to 2:
                                          beam, A, B), and bit 3 while a
                                          dump runs and 2^23 core cycles
                                          (67 ms) after it
=====================  =====  ==========  =====================================

2 Register map
==============

All registers are 32 bits wide at byte addresses and sit in the core domain.
Registers marked *shadow* take effect at the boundary after a commit
(specification, section 9). Reserved bits read as zero and ignore writes.

=======  =====================  ====  =============================================
Address  Name                   Type  Content
=======  =====================  ====  =============================================
0x0000   ``BOARD_ID``           RO    ``0x53430001``
0x0004   ``CONTROL``            RW    Bit 0 loop enable, bit 1 dump enable,
                                      bits 8 to 12 and 14 hold the resets of
                                      rx_beam, rx_elem_a, rx_elem_b, solver,
                                      sdram and tx_link, bit 13 resets eth_rx
                                      and bit 17 eth for 1,023 cycles and
                                      reads 1 meanwhile, bit 15 pulses a core
                                      reset, bit 16 holds the PHY in reset
                                      for 2^21 + 1 cycles and reads 1 from
                                      the write until then; bits 15 and 16 act
                                      after the response (section 2.1)
0x0008   ``COMMIT``             RW    Write 1 to bit 0 to arm a commit; bit 0 reads
                                      1 while armed
0x000C   ``STATUS``             RO    Bits 2:0 link locked (beam, A, B), bits 14:3
                                      lane locked (beam lane 0 lowest), bit 16
                                      grid anchored, bit 17 dump busy, bit 18
                                      RGMII receive activity (set for 2^20
                                      RXC cycles, 8.4 ms, after received
                                      data), bits 21:19 forwarded clock
                                      running (beam, A, B; 0 while the link
                                      is held in reset), bit 22 weights
                                      settled
0x0010   ``CONFIG_TAG``         RO    Configuration tag in force
0x0014   ``LAST_INTEGRATION``   RO    Number of the last integration closed at
                                      a boundary, 0 until one has closed after
                                      a core reset
0x0020   ``LENGTH``             shdw  Integration length ``L``, 2,963 to 29,630;
                                      other values are clamped
0x0024   ``REFERENCE_BEAMS``    shdw  Bits 6:0 X reference beam, bits 14:8 Y
                                      reference beam, each 0 to 71
0x0028   ``SOLVER_GAIN``        shdw  Bits 3:0 gain shift ``k``, bits 11:8 table
                                      shift ``s``
0x002C   ``WEIGHT_SET``         shdw  Bit 0 active base weight set
0x0030   ``LENGTH_ACTIVE``      RO    ``L`` in force
0x0034   ``REFERENCE_ACTIVE``   RO    Reference beams in force
0x0038   ``WEIGHT_LATENCY``     RW    Beamformer weight latency in time samples
0x0040   ``HOST_MAC_HIGH``      RW    Bits 15:0 host MAC bits 47:32
0x0044   ``HOST_MAC_LOW``       RW    Host MAC bits 31:0
0x0048   ``HOST_IP``            RW    Host IPv4 address
0x004C   ``HOST_PORT``          RW    Bits 15:0 host UDP port for dumps
0x0050   ``BOARD_MAC_HIGH``     RW    Bits 15:0 board MAC bits 47:32
0x0054   ``BOARD_MAC_LOW``      RW    Board MAC bits 31:0
0x0058   ``BOARD_IP``           RW    Board IPv4 address
0x005C   ``BOARD_PORT``         RW    Bits 15:0 board UDP port
0x0060   ``MDIO_COMMAND``       RW    Bits 15:0 write data, 20:16 PHY register,
                                      25:21 PHY address, bit 26 write; a write
                                      starts a management frame
0x0064   ``MDIO_STATUS``        RO    Bit 16 busy, bits 15:0 data of the last
                                      read frame
0x0080   ``COUNT_GOOD``         RO    Good integrations
0x0084   ``COUNT_BAD``          RO    Bad integrations closed at a boundary
0x0088   ``COUNT_ABANDONED``    RO    Abandoned integrations
0x008C   ``COUNT_DUMP_CUT``     RO    Dumps cut short
0x0090   ``DROP_CRC[3]``        RO    Records dropped with a CRC error, whatever
                                      else is wrong with them, one per link
0x00A0   ``DROP_OTHER[3]``      RO    Records dropped for other reasons, per link
0x00B0   ``OVERFLOW[3]``        RO    Records that arrived with status bit 6, so
                                      one per run of frames discarded by a full
                                      link FIFO, per link
0x00C0   ``LOCK_LOSS[3]``       RO    Link lock losses, per link, a link reset
                                      through ``CONTROL`` and a stopped
                                      forwarded clock included
0x00D0   ``COUNT_SOLVED``       RO    Integrations streamed to the solver
0x00D4   ``COUNT_SETS_SENT``    RO    Correction sets reported sent

0x1000   ``H_TABLE[752]``       shdw  Reference reciprocal ``h`` of channel ``c``
                                      and port ``j`` at word ``188 c + j``,
                                      real part in bits 31:16, imaginary part
                                      in bits 15:0
0x2000   ``GAIN[752]``          RO    Committed gain of channel ``c`` and port
                                      ``j``, real part at ``0x2000 + 8 (188 c +
                                      j)`` and imaginary part 4 bytes above,
                                      each sign-extended from 18 bits (Q3.14);
                                      during a solve each element reads old
                                      or new
=======  =====================  ====  =============================================

2.1 Access rules
----------------

Byte address bits 1 and 0 are ignored, so the last word of the register
window is at ``0xFFFC`` to ``0xFFFF`` (section 3.1). Unmapped addresses read zero and
ignore writes, and a write returns zero as read data. An access completes
three cycles after it is presented, because the request and the read data
are registered on the way, and none is accepted while the core domain is in
reset. ``H_TABLE``
writes and ``GAIN`` reads cross to the solver domain and complete within 17
cycles. While the solver domain is in reset they complete 35 cycles after
they are presented, with status 1, and a refused read returns zero. ``LENGTH`` and ``REFERENCE_BEAMS`` are clamped when written and read
back clamped. ``WEIGHT_LATENCY`` is 16 bits wide and resets to 0.
``H_TABLE`` reads return zero, and its writes go to the solver. Writes to
``H_TABLE``, and host SDRAM writes to the base weight set not in force, are
refused with status 2 while a commit is armed or the weights are not settled
(specification, section 10.4). The lock is checked before the access, so an
``H_TABLE`` write gets status 2 rather than 1 while the table is locked and
the solver domain is in reset. Host SDRAM writes to the base weight set in
force are always refused with status 2. The ``WEIGHT_SET`` register is a
shadow register like ``LENGTH`` and takes writes at any time.

A ``CONTROL`` write with bit 15 or bit 16 set is answered before its reset
starts, because the core and PHY resets would lose the response. The reset
starts 256 core cycles after the response has left the response FIFO, or
2^14 cycles (131 us at 125 MHz) after the write if it has not left by then,
as with the eth domain in reset. A second such write meanwhile adds its
resets to those waiting and starts the wait again. While a core reset
waits the bridge takes no new request, so a request that arrives meanwhile
is lost in the reset and repeated by the host. The bridge is not held while
only a PHY reset waits, so the response to a request that follows the write
can be lost in the PHY reset, and its repeat is answered from the stored
response. A write of bit 16 while the PHY reset runs starts its count
again, and a core reset does not end it.

A commit armed in the same cycle as an apply is kept for the next apply, and
the apply takes the shadow values as they were before any write of that
cycle. Writing 0 to ``COMMIT`` does not disarm it. A core reset returns every
register, the network and configuration registers included, to its reset
value.

Counters wrap at 2^32 and are cleared by a core reset. Link registers are
ordered beam, element A, element B at consecutive words.

The network registers reset to the values below, so that a board dumps
before the host has written anything.

==================  ======================
Register            Reset value
==================  ======================
``HOST_MAC``        ``02:00:00:00:00:01``
``HOST_IP``         ``10.0.0.1``
``HOST_PORT``       16384
``BOARD_MAC``       ``02:00:00:00:00:02``
``BOARD_IP``        ``10.0.0.2``
``BOARD_PORT``      16385
==================  ======================

A write to ``MDIO_COMMAND`` while a frame is in progress is ignored. MDC runs
at the core clock over 64 (1.95 MHz at 125 MHz, 1.48 MHz on grade 7), and a
frame takes 64 MDC periods with its preamble.

``CONTROL`` resets to loop and dump enabled, ``LENGTH`` to 2,963,
``REFERENCE_BEAMS`` to beam 0 for X and beam 1 for Y, and ``SOLVER_GAIN`` to
``k = 3`` and ``s = 0``.

3 Register bridge
=================

3.1 Requests and responses
--------------------------

The host reaches the registers and the SDRAM window through UDP requests to
``BOARD_PORT`` at ``BOARD_IP``. The board answers ARP requests for
``BOARD_IP`` and sends each response to the MAC address, IP address and port
that the request came from. Every request and response starts with the
12-byte header below, big-endian.

======  ======  ==============================================================
Offset  Bytes   Field
======  ======  ==============================================================
0       2       Magic ``0x5342``
2       2       Sequence number
4       1       Command: 1 register read, 2 register write, 3 SDRAM read,
                4 SDRAM write
5       1       Word count, 1 to 64
6       1       Status, zero in a request
7       1       Zero
8       4       Register byte address, or SDRAM word address
======  ======  ==============================================================

A write request carries its words after the header, and a read response
carries the words read. Register accesses step the address by 4 for each
word, and SDRAM accesses by 1. The response status is given below.

======  ======================================================================
Status  Meaning
======  ======================================================================
0       Done
1       Refused, the target domain is in reset
2       Refused, a shadow table or base weight set is locked (specification,
        section 10.4)
3       Malformed request, nothing executed
======  ======================================================================

A response carries the magic ``0x5342`` and echoes the sequence number,
command and first address of its request. Its word count gives the words executed, 0 when the request was
malformed or refused at its first word. A read response carries those words
and a write response carries none. A response shorter than 60 bytes is
padded after the IP datagram, so its UDP length is always 20 + 4 x words
bytes (12 + 4 x words of payload). Responses carry IP identification 0, DF
set, TTL 64 and a UDP checksum of zero. They are sent
from ``BOARD_MAC``, ``BOARD_IP`` and ``BOARD_PORT`` as sampled when the request
was taken, so a write to ``BOARD_IP`` is answered from the old address.

A request is malformed, answered with status 3 and not executed, when its
magic is not ``0x5342``, its status byte is not zero, its command is not 1 to
4, its word count is 0 or above 64, a register access reaches past word
address ``0x3FFF``, an SDRAM access reaches past word ``2^17 - 1``, or a write
carries fewer than ``12 + 4 x count`` bytes. Byte 7 is ignored. The register
limit is checked on the word address, byte address bits 1 and 0 being
ignored, so one word at ``0xFFFF`` or ``0xFFFD`` and two words from
``0xFFF9`` are accepted. The header is
checked before the sequence number, so a malformed request is never taken as
a repeat, and it leaves the stored response unchanged.

Frames are dropped without a response for a bad FCS, RX_ER, a length under
64 or over 1,518 bytes, a destination other than ``BOARD_MAC`` and the
broadcast address, a full receive FIFO
(2,048 bytes), an EtherType other than ARP and IPv4, an IPv4 header with IHL
other than 5, fragments, a bad header checksum, a protocol other than UDP,
another destination address or port, a UDP payload under 12 bytes, or a
length field past the frame. The UDP checksum is not checked. ARP requests
(hardware type 1, protocol type ``0x0800``, lengths 6 and 4) for
``BOARD_IP`` are answered to the sender's hardware and protocol addresses.

The words of a request are executed one at a time in address order. The
first refused word ends the request. Its status (1 from the register bus or
the SDRAM port, 2 from the register bus or from the bridge's own check of
``table_lock`` and of the set bit) is the response's status, and the words
before it were executed and are counted. That response is stored and
replayed like any other.

One request is executed at a time. A request that arrives while the previous
one executes or its response is written waits in the receive FIFO. The
transmit MAC sends whole frames and alternates between dump frames and
responses when both wait, so a response waits behind at most one dump frame
(about 9.3 us).

3.2 Replay rule
---------------

The bridge keeps the sequence number and the response of the last request it
executed. A request with that same sequence number is not executed again,
and the stored response is sent once more. Any other sequence number is
executed. The host keeps one request outstanding and repeats it, with the
same sequence number, when no response arrives in time. The outcomes of
network faults are listed below.

========================================  =====================================
Case                                      Outcome
========================================  =====================================
Request lost                              Host repeats it and it is executed
                                          once
Response lost                             Host repeats the request and the
                                          stored response is sent, without a
                                          second execution
Request duplicated by the network         The copy is answered from the stored
                                          response
Two requests outstanding                  Executed in arrival order, which is
                                          free
A late copy of an older request           Executed again, because its number
arrives after a newer one                 is not the last one, so the host
                                          must not keep two requests
                                          outstanding
========================================  =====================================

The stored response lives in the core domain and survives resets of the
Ethernet domains. A core reset clears it, so a request repeated across a
core reset is executed again.

4 Concurrent requests
=====================

Where two requests can meet on one address or resource, the outcome is
fixed as in the table below, which also names the test that shows it.

==============================  ==================================  ==================================
Meeting                         Outcome                             Test
==============================  ==================================  ==================================
Host SDRAM write against the    The host writes only the shadow     Bridge unit case
weight stream                   base set, and the stream reads      ``refused_weight_set``, register
                                only the active set. Writes are     file checks ``lock/weight_set_*``,
                                refused with status 2 while a       SDRAM unit checks ``host_served``
                                commit is armed or the weights are  and ``stream_rate``
                                not settled. SDRAM access is
                                served refresh first, then the
                                stream, then the host.
Commit while a weight set       The set in flight finishes with     Top-level case ``rotated_commit``
streams                         the base set of its own tag. The
                                commit takes effect at the next
                                boundary or anchor, and a refresh
                                set of the new tag follows.
Register write at an            A write to a shadow register in     Register file checks
integration boundary            the apply cycle lands in the        ``commit/write_in_apply*``,
                                shadow and waits for the next       top-level case ``reference_move``
                                commit. The apply takes the values
                                from before that write. Other
                                registers take effect at once, and
                                the network registers are sampled
                                when a dump starts.
Commit written in the apply     Kept for the next apply             Register file checks
cycle                                                               ``commit/armed_in_apply*``
Two outstanding bridge          Section 3.2                         Bridge unit case ``outstanding``
requests
Register read during a dump     Responses and dump packets share    Bridge unit case
                                the transmit path and each leaves   ``dump_interleave``, every
                                whole. Their order is free.         top-level scenario
Core reset during a bridge      No response, and the host repeats   Bridge unit case ``core_reset``
request                         the request
Request after a ``CONTROL``     The write is answered, the request  Top-level case
write of bit 15                 is lost in the core reset, and the  ``core_reset_write``
                                host repeats it
Ethernet or eth_rx reset        The request or its response is      Bridge unit cases ``eth_rx_reset``
during a request                lost, and the repeat is answered    and ``eth_reset``, top-level case
                                as in section 3.2                   ``reset_each``
SDRAM reset during a host       Status 1 for the access, and        SDRAM unit case
SDRAM access                    status 1 until the controller is    ``reset_host_write``, bridge unit
                                initialized                         case ``sdram_status_1``, top-level
                                                                    case ``reset_each``
Ethernet reset during a dump    Specification, section 14.3         Dump unit case with a reset held
                                                                    across a cut, top-level case
                                                                    ``eth_reset``
Receive reset while a sample    Specification, section 4.3          Core unit scenarios ``flush*``,
is being summed                                                     top-level case ``rx_reset``
==============================  ==================================  ==================================

5 Dump packets
==============

The dump packets and their header are defined in the specification,
section 14.
