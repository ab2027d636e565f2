Catshark-MLD interface
======================

Catshark-MLD takes whitened channel estimates and resource elements on its north edge, returns one word of
descrambled 6-bit LLRs per element on its south edge, and is configured over a register chain that runs from
its west edge to its east edge. Every port is synchronous to ``core_clk`` except the chain, which is
synchronous to ``reg_clk``. The two clocks are asynchronous to each other. Every valid/ready port transfers a
word on a rising edge of its clock at which both ``valid`` and ``ready`` are high. ``valid`` and the data may
not depend combinationally on ``ready``, and once ``valid`` is high the sender holds it and the data until
the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     - south, west end
     -
     - core clock, 1474.56 MHz
   * - ``reg_clk``
     - in
     - 1
     - south, west end
     -
     - register chain clock, 245.76 MHz
   * - ``core_rst_n``
     - in
     - 1
     - south, west end
     - async
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - south, west end
     - async
     - register chain reset, active low
   * - ``chan_valid``, ``chan_ready``
     - in, out
     - 1, 1
     - north
     - core
     - channel estimate handshake
   * - ``chan_data``
     - in
     - 256
     - north
     - core
     - channel estimate of one resource block (see `Channel estimate word`_)
   * - ``chan_carrier``
     - in
     - 1
     - north
     - core
     - carrier of the estimate
   * - ``chan_slot``
     - in
     - 1
     - north
     - core
     - parity of the slot that the estimate serves
   * - ``chan_block``
     - in
     - 9
     - north
     - core
     - resource block, 0 to 272
   * - ``elem_valid``, ``elem_ready``
     - in, out
     - 1, 1
     - north
     - core
     - resource element handshake
   * - ``elem_data``
     - in
     - 128
     - north
     - core
     - received samples of one resource element (see `Element word`_)
   * - ``elem_carrier``, ``elem_slot``, ``elem_block``
     - in
     - 1, 1, 9
     - north
     - core
     - carrier, slot parity and resource block of the element
   * - ``elem_mod``
     - in
     - 4
     - north
     - core
     - modulation of layer 1 in bits 1:0 and of layer 2 in bits 3:2 (see `Modulation codes`_)
   * - ``elem_first``
     - in
     - 1
     - north
     - core
     - the first element of a slot of this carrier; restarts its descrambling sequences
   * - ``llr_valid``, ``llr_ready``
     - out, in
     - 1, 1
     - south
     - core
     - LLR word handshake
   * - ``llr_data``
     - out
     - 96
     - south
     - core
     - LLRs of one element, in element order (see `LLR word`_)
   * - ``chain_in_req``, ``chain_in_write``
     - in
     - 1, 1
     - west
     - reg
     - request strobe and direction from the western neighbour or the master
   * - ``chain_in_addr``, ``chain_in_wdata``
     - in
     - 16, 32
     - west
     - reg
     - request address (hop count in bits 15:12) and write data
   * - ``chain_out_req``, ``chain_out_write``, ``chain_out_addr``, ``chain_out_wdata``
     - out
     - 1, 1, 16, 32
     - east
     - reg
     - the request forwarded to the eastern neighbour, at the offsets of the ``chain_in_*`` pins
   * - ``chain_ret_in_ack``, ``chain_ret_in_rdata``
     - in
     - 1, 32
     - east
     - reg
     - acknowledge and read data from the eastern neighbour
   * - ``chain_ret_out_ack``, ``chain_ret_out_rdata``
     - out
     - 1, 32
     - west
     - reg
     - acknowledge and read data towards the master, at the offsets of the ``chain_ret_in_*`` pins
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - south
     - static
     - scan shift enable and scan mode; both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - south
     - shift
     - scan chains; bits 7:0 on ``core_clk``, bit 8 on ``reg_clk``

Unused chain inputs of the last instance in a row (``chain_ret_in_*``) are tied low by the integrator.

Modulation codes
----------------

.. list-table::
   :header-rows: 1

   * - code
     - modulation
     - bits per symbol Qm
     - levels per dimension L
     - N
   * - 0
     - QPSK
     - 2
     - 2
     - 2
   * - 1
     - 16QAM
     - 4
     - 4
     - 10
   * - 2
     - 64QAM
     - 6
     - 8
     - 42
   * - 3
     - 256QAM
     - 8
     - 16
     - 170

Each layer carries its own modulation. With one codeword on two layers both codes must be equal, as the
standard requires. With two codewords (LTE rank 2) each codeword's modulation is its layer's code.

Channel estimate word
---------------------

``chan_data`` holds the whitened channel matrix H of one resource block, four receive antennas by two layers.
Entry (r, l) for antenna r = 0 to 3 and layer l = 1, 2 stands at index k = 2r + l - 1. Its in-phase part is
``chan_data[32k+15:32k]`` and its quadrature part ``chan_data[32k+31:32k+16]``, both signed.

Element word
------------

``elem_data`` holds the samples y of the four receive antennas. Antenna r has its in-phase part at
``elem_data[32r+15:32r]`` and its quadrature part at ``elem_data[32r+31:32r+16]``, both signed.

LLR word
--------

LLR n of an element is ``llr_data[6n+5:6n]``, a signed value from -31 to +31. Layer 1's Qm1 LLRs come first,
in the standard's bit order b(0) to b(Qm1-1), then layer 2's Qm2 LLRs; the bits above 6(Qm1+Qm2) are zero.
A positive LLR favours a bit of 0. This is layer-mapping order for one codeword, where the standard maps
symbol 2i to layer 1 and symbol 2i + 1 to layer 2.

Words leave in the order in which their elements were accepted, whatever their carriers and modulations, so
the modem knows each word's carrier and modulation from its own schedule. The port carries no tags.

Channel store rules
-------------------

The block holds two slots of estimates for each carrier, one for each slot parity. An element of carrier c,
slot parity p and block b uses the estimate of (c, p, b) as it stands when the element reads it.

* An element reads the estimate of its entry after every estimate of that entry that was accepted before the
  element, and before any estimate that was accepted after it. An element and an estimate accepted on the
  same edge count as the element first. An element may therefore follow its estimate as soon as the estimate
  has been accepted.
* The modem sends the estimates for slot n + 2 of a carrier only after it has sent the last element of slot n
  of that carrier. The block cannot see elements that have not been sent, so this rule is the modem's.
  Estimates that wait on earlier elements of their region hold ``chan_ready`` low until those elements have
  read their estimates. Estimates are written in acceptance order, so a waiting estimate also holds back the
  estimates of other regions accepted after it.
* An estimate whose ``chan_block`` is 273 or more is accepted and discarded, and counts in ``CHAN_DISCARD``.
* An element whose ``elem_block`` is 273 or more is accepted and returns an LLR word of zeros in its place in
  the order. It counts in ``ELEM_ZERO``, and its descrambling sequences advance as for any element.
* Estimates of different regions (carrier and slot parity) never overwrite each other.
* A core reset does not clear the SRAMs. An element that reads an entry with no estimate written since the
  last core reset gives an unspecified word.

Throughput
----------

While no output stall holds it up, the block accepts on average one element every 8 cycles or every
(M1 + M2) / (16 K) cycles, whichever is longer, for layers of M1 and M2 points. An idle block first takes
several elements on consecutive cycles. The 256QAM rate at the LLR port is one element every 32 / K cycles on
average, where K is the number of candidate slices in a tile (the parameter ``SLICES``); at K = 2 the words
leave in bursts. The reorder buffer holds 512 elements: the element port stalls while 512 elements are
accepted and their words have not left. ``chan_ready`` is low for at most 4 cycles at a time for a write that
collides with element reads and waits on no element.

Register chain
--------------

The chain carries one request at a time. The master raises ``chain_in_req`` for exactly one ``reg_clk`` cycle
with ``chain_in_write``, ``chain_in_addr`` and, for a write, ``chain_in_wdata``. It sends no other request
until the acknowledge of this one has arrived or it has timed out.

Each instance registers the request at its west pins and again at its east pins, so that it leaves on the
``chain_out_*`` pins two cycles after it entered, with the hop count in ``addr[15:12]`` decremented by one
(modulo 16) and the other fields unchanged. An instance claims a request whose hop count is zero when it
enters. A row can hold at most 15 instances, since the sixteenth would see a claimed request's count wrap to
zero.

The claiming instance answers with ``chain_ret_out_ack`` high for one cycle and, for a read,
``chain_ret_out_rdata`` holding the value (zero for a write). The return path from ``chain_ret_in_*`` to
``chain_ret_out_*`` has the same two registers, and an instance merges its own reply into it. Replies are
merged by OR, so ``chain_ret_in_rdata`` must be zero while ``chain_ret_in_ack`` is low. Outside register reset
``chain_ret_out_rdata`` is zero while ``chain_ret_out_ack`` is low. During register reset it can carry a cut
reply's data without an acknowledge, and the master ignores read data without an acknowledge. A claimed
request to an address that holds no register is acknowledged, reads zero and writes nothing, and one in the
core registers' range is answered by the register side, 3 cycles after it entered, also while the core is in
reset. Writes to read-only registers are acknowledged and change nothing. An instance that is in register
reset, or whose core is in reset while the request is for a core register, drops the request and gives no
acknowledge, so the master times out. Requests that an instance drops in register reset are not forwarded
either.

The acknowledge of a request to an own (``reg_clk``) register leaves the claiming instance's west pins 3
cycles after the request entered them, and that of a core register 7 cycles after it at the nominal clock
frequencies, whatever the phase between the clocks. Each hop to the east adds 4 cycles. These figures were
measured in the simulation of two abutted instances of the register chain and core registers. The master's
time-out must be at least 16 + 4h cycles for hop count h.

Registers
---------

Addresses are ``addr[11:0]``, one 32-bit register each. Bits not listed read as zero and are ignored on write.
Every register resets to zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - description
   * - 0x000
     - ``ID``
     - RO
     - reg
     - 0x4353_0000 plus ``SLICES`` in bits 11:8 and the revision (1 or 2) in bits 7:0
   * - 0x001
     - ``DROPPED``
     - RO, WC
     - reg
     - bits 15:0: requests for core registers dropped because the core was in reset, saturating at 0xFFFF
   * - 0x100
     - ``CONTROL``
     - RW
     - core
     - bit 0: carrier 0 uses two codewords; bit 1: carrier 1 uses two codewords
   * - 0x110 + 4c + 2q + p
     - ``CINIT``
     - RW
     - core
     - bits 30:0: c_init of carrier c, codeword q and slot parity p
   * - 0x120 + 4c + m
     - ``SCALE``
     - RW
     - core
     - scale of carrier c and modulation code m: mantissa in bits 15:0, shift in bits 21:16
   * - 0x130
     - ``CHAN_DISCARD``
     - RO, WC
     - core
     - bits 15:0: estimates discarded for a block of 273 or more, saturating
   * - 0x131
     - ``ELEM_ZERO``
     - RO, WC
     - core
     - bits 15:0: elements answered with zeros for a block of 273 or more, saturating

WC marks the counters that a write clears in revision 2. In revision 1 they are read-only.

``CONTROL``, ``CINIT`` and ``SCALE`` are read when an element is accepted or on the next ``core_clk`` edge,
and the element keeps the values read until its LLRs leave. It takes its carrier's ``CONTROL`` bit and the
``SCALE`` of its carrier and of each layer's modulation, and an element with ``elem_first`` also takes the
``CINIT`` words of its carrier and slot parity. A write that takes effect on one of those two edges may or may
not reach that element, so the modem changes these registers only while the block is idle or between slots of
the carrier concerned. A register write takes effect two or more ``core_clk`` edges after it enters the block,
so a write between slots reaches no element of the earlier slot.

Revisions
---------

Revision 1 is release 1.0. Revision 2 differs from it in the three counters, in ``ID``, which reads 2 in
bits 7:0, and in when ``CONTROL``, ``CINIT`` and ``SCALE`` are read. Every other register, port, rule and
timing figure is the same in both revisions.

Revision 1 reads ``CONTROL`` when an element leaves the element input stage, ``CINIT`` when an element with
``elem_first`` comes to the head of the input buffer, and ``SCALE`` when an element's LLRs are formed. An
output stall or a backlog of elements can put each of these many cycles after the element's acceptance, so in
revision 1 a write between slots can reach the last elements of the earlier slot.

In revision 2 a write of any value to ``DROPPED``, ``CHAN_DISCARD`` or ``ELEM_ZERO`` clears the counter, so
that the modem's driver can restart the counts between slots without a reset. The write is acknowledged as
any write, and the value written is ignored. In revision 1 such a write is acknowledged and changes nothing.

A clearing write takes effect on one edge of the counter's clock. ``DROPPED`` is cleared on the ``reg_clk``
edge after the request enters the claiming instance's west pins, the edge on which the request is claimed.
``CHAN_DISCARD`` and ``ELEM_ZERO`` are cleared on the ``core_clk`` edge on which the core takes the write,
which comes after the request has crossed into the core clock domain and before the acknowledge leaves. The
cases that can meet a clearing write have these outcomes in revision 2:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an event counts on the same edge as the clearing write
     - the event is kept, and the counter reads 1 afterwards
   * - the counter stands at 0xFFFF when the clearing write takes effect
     - the counter is cleared (to 1 if an event counts on the same edge)
   * - a core request in flight is dropped by a core reset on the edge of a clearing write to ``DROPPED``
     - the drop is kept, and ``DROPPED`` reads 1 afterwards
   * - the instance is in register reset when the clearing write arrives
     - the request is dropped, nothing is cleared and no acknowledge is given
   * - a register reset starts while a clearing write to ``CHAN_DISCARD`` or ``ELEM_ZERO`` is in flight
     - the counter may or may not be cleared, and no acknowledge is given, as for any core register write in
       flight (section Resets)
   * - the core is in reset when a clearing write to ``CHAN_DISCARD`` or ``ELEM_ZERO`` arrives
     - the request is dropped and counts in ``DROPPED``, nothing is cleared and no acknowledge is given (the
       core reset has already cleared the core counters)
   * - events after the clearing write
     - counted from zero, saturating at 0xFFFF as before

A read of a counter after the acknowledge of its clearing write returns the events counted since the write
took effect. An estimate counts in ``CHAN_DISCARD`` 3 cycles after its acceptance, or later while an estimate
accepted before it waits to be written. An element counts in ``ELEM_ZERO`` when it leaves the element input
stage, which an output stall can hold up for as long as the stall lasts. An estimate or element accepted
before a clearing write can therefore count after it, so the modem clears a counter while the ports it counts
are idle and the block has returned every LLR word. A dropped request counts in ``DROPPED`` on the edge on
which it is claimed, and a core request in flight on the edge on which the register side takes the core reset
in. ``DROPPED`` keeps counting requests dropped while the core is in reset, on every edge, the edge of its own
clearing write included.

Resets
------

Each reset is asserted asynchronously and taken into its own domain on a clock edge. A reset pulse must last
at least 8 ``reg_clk`` cycles (32.6 ns) with both clocks running, for either reset alone or both together.

``core_rst_n`` low closes the core ports on a ``core_clk`` edge: ``chan_ready``, ``elem_ready`` and
``llr_valid`` fall on the third ``core_clk`` edge after the pin falls, or on the fourth where the pin falls
close to an edge, and stay low until the reset has ended. Transfers that complete before the ports close are
discarded. No transfer completes on the core ports from the fifth edge after the pin falls until the reset ends.
The core's logic, the tiles, the channel store, the reorder buffer's contents and the core registers are
cleared. The register chain keeps working, but requests for core registers are dropped and counted in
``DROPPED``, and so is a core request in flight when the reset arrives. The core answers no request that it saw
before its reset. The register side takes a core reset in within 4 ``reg_clk`` edges after ``core_rst_n``
falls, so a core-register request that enters on a later edge is dropped. Core registers answer requests that
enter 14 or more ``reg_clk`` edges after ``core_rst_n`` rises. A core-register request that enters earlier is
either answered or dropped and counted in ``DROPPED``.

``reg_rst_n`` low closes the chain on a ``reg_clk`` edge in the same way: ``chain_out_req`` and
``chain_ret_out_ack`` fall on the third ``reg_clk`` edge after the pin falls, or on the fourth where the pin
falls close to an edge, and stay low until the reset has ended, so requests are neither forwarded nor
answered. A core register write in flight may or may not take effect. The core keeps working with the register
values it holds.

After the pin rises, the domain's ports open on the twelfth edge of its clock, or on the thirteenth where the
pin rises close to an edge, so that the first transfer can complete on the next edge. The core's units leave
reset on the fifth edge and the tiles on the sixth. These edge counts were measured in the same simulation and
in a simulation of the whole block. The first edge at which a port's ``ready`` (or ``req`` and ``ack`` on the
chain) is high can transfer, and the block accepts a transfer on that first edge.

At power-up, with the reset pin low and both clocks running, ``chan_ready``, ``elem_ready``, ``llr_valid``,
``chain_out_req`` and ``chain_ret_out_ack`` are undefined until the third edge of their clock, so the modem
takes no transfer on the first three edges.
