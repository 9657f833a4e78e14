=====================================================
sutherlin-cal Calibration Board FPGA: Clock Crossings
=====================================================

1 Crossings in the design
=========================

The board runs the clock domains of specification, section 13.1. Every
signal that passes from one domain to another does so through one of the
structures of specification, section 13.3. They are built from the modules
below, and each leaves a recognizable pattern of registers in the routed
netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Crossing
   * - ``sync_bit``
     - Two flops on the capture clock. The first takes the far signal
       directly and drives only the second.
   * - ``reset_sync``
     - A chain of flops asynchronously set by the far reset and released
       through its stages.
   * - ``async_fifo``, ``link_fifo``, ``frame_fifo``
     - Gray-coded pointers or record counts through ``sync_bit``. The words
       are written on one clock into an EBR or LUT memory and read on the
       other.
   * - ``bridge_field_sync``
     - A field held on the launch side and loaded on the capture side while
       the synchronized request enables it.

The release rule requires every crossing to be listed, synchronized and
bounded in the routed delays. ``scripts/crossings.py`` checks the routed
design against it.

2 Paths
=======

The check reads the SDF, the routed JSON and the log of one nextpnr run. It
traces every clock pin to its root (a PLL output, a clock divider or an
input pin), as the hold check does. A crossing endpoint is a register, EBR
or LUT memory input whose data is launched by a register on a different
clock root. Two outputs of one PLL are different roots.

The data delay of an endpoint is the largest routed delay at the maximum
corner, from the launch clock pin through the clock-to-out, the wires and the
logic to the endpoint pin. The clock network's insertion delay is not
included.

Data written into a memory on one clock and read on another has no path in
nextpnr's SDF, because the SDF holds no write-to-read arc. Each such memory is
listed as a crossing of its own. Its delay is the routed delay to its write
pins and, for a LUT memory, the routed delay from its read outputs to the
capturing registers. The memory cell's own write-to-output time is left out.

nextpnr times a DP16KD whose port A is 36 bits wide as a pseudo dual-port
block and places ADB0 to ADB4 on CLKA, although they address the read port.
The check takes every EBR pin to the clock of its own port, and the data
inputs of that mode to the write port. The number of pins moved this way is
printed.

3 Groups and kinds
==================

Endpoints are grouped by launch clock, capture clock and capture register,
whose name is the instance path without its bit index. Where synthesis has
renamed a register after a net it drives, the bit is put with the named bits
of the same source line and clocks, or else named by its source line (for
example ``<weight_link_tx.v:264>``). Each endpoint is given one of the kinds
below, and a group whose endpoints are not all of one kind has no kind.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Structure in the netlist
   * - synchronizer
     - A flop without clock enable whose data input is wired to exactly one
       launch register, with no logic between, and whose output drives
       only the data input of one flop on the same clock.
   * - gray pointer
     - A synchronizer group of more than one bit that the rules declare Gray
       coded.
   * - independent bits
     - A synchronizer group of more than one bit that the rules declare to
       carry separate signals.
   * - reset synchronizer
     - The asynchronous set or reset of a flop whose data input is a
       constant or the output of one flop on the same reset net.
   * - held data
     - A register or memory whose clock enable, write enable or data input
       is reached through logic from the second flop of a synchronizer on
       its own clock. Also an EBR read-port address or enable pin, and a
       memory written on one clock and read on another (section 2).
   * - none
     - Anything else. A flop that is shaped like a synchronizer but has
       logic in front of it is reported as such, with the number of
       registers feeding that logic.

The netlist does not show whether the bits of a bus are Gray coded or
independent, so a synchronizer group of more than one bit fails unless the
rules name it.

4 Bounds
========

A group passes when it has a kind and its largest data delay is below the
bound of that kind, given in the table below. ``T_launch`` and ``T_capture``
are the periods of the two clocks, taken from the last timing report in the
log.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Kind
     - Bound
     - Reason
   * - synchronizer, gray pointer, independent bits
     - min(``T_launch``, ``T_capture``)
     - Every bit of a bus is seen within one period of the faster clock,
       so a Gray code changes by at most one step between samples.
   * - held data
     - 2 ``T_capture``
     - The request passes two synchronizer flops before the enable rises,
       so the held value is loaded no sooner than two capture periods
       after it was launched.
   * - reset synchronizer
     - ``T_capture``
     - The release reaches every stage of the chain within one capture
       period.

5 Rules
=======

A rules file declares what the netlist cannot show. Each line holds a
keyword, a pattern on the capture register as printed (``*`` and ``?`` as in
a shell) and, except for ``gray``, a reason. Text after ``#`` is a comment.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Keyword
     - Effect
   * - ``gray``
     - A synchronizer group of more than one bit is a Gray pointer.
   * - ``independent``
     - A synchronizer group of more than one bit carries separate signals.
   * - ``held``
     - A group of no kind is held data. It is used where the enable is
       derived from a synchronizer output through further registers.
   * - ``reset``
     - A group of no kind is a reset synchronizer. It is used where a reset
       is released while the capture clock is stopped.

The bound of the declared kind still applies. A rule that matches no group
stops the check, so rules cannot outlive the logic they describe. Groups
accepted by a rule are marked ``(rule)`` and their reason is printed.
``tests/cases/crossings/sc_top.rules`` holds the rules of the full design.

6 Running the check
===================

The check of a routed run of the full design is::

    python3 scripts/crossings.py --sdf build/full/grade8/seed1/routed.sdf \
        --netlist build/full/grade8/seed1/routed.json \
        --log build/full/grade8/seed1/pnr.log \
        --rules tests/cases/crossings/sc_top.rules

It prints one line per group (clocks, capture register, endpoints, kind,
largest delay, bound and result), then the launch registers of each group
and the reason for every failed or ruled group, then a summary line. The
exit status is given below.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Status
     - Summary line
     - Cause
   * - 0
     - ``crossings: PASS, N groups, M endpoints``
     - Every group has a kind and is within its bound.
   * - 1
     - ``crossings: FAIL, K of N groups, M endpoints``
     - A group has no kind or exceeds its bound.
   * - 2
     - ``crossings: ERROR ...``
     - A file is missing, unreadable, truncated or holds an unparsed line,
       the SDF and the netlist come from different runs, the log holds no
       clock frequency, no crossing is found, a clock pin cannot be traced
       to one root, a clock has no period, a capture cell has no rule, or a
       rule is malformed or matches no group.

``scripts/flow/crossing_cases.sh`` places and routes the two cases of
``tests/cases/crossings`` on the LFE5U-85F and runs the check on them. The
clean case holds a synchronizer, an ``async_fifo`` and a
``bridge_field_sync`` between the 100-MHz and 75-MHz outputs of one PLL, and
must pass. The bus case adds an 8-bit count taken directly by the other
clock, and must fail on exactly that group for want of a synchronizer. The
script then requires exit status 1 for the clean case without its rules
file, and status 2 for a missing SDF, a truncated SDF, a netlist of the
other case, a log without clock frequencies and a stale rule.

7 Limits
========

The check does not cover the paths between the pins and the I/O registers,
the skew of the primary clock network, or the arc inside a memory from its
write clock to its read data. It does not prove that a declared bus is Gray
coded, nor that data recognized as held stays constant until the handshake
has completed. Those rest on the design and its tests. A register enabled
by a synchronizer output through one or more further registers is not
recognized and needs a ``held`` rule.
