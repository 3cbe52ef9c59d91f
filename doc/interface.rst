Gambrel-JF interface
====================

Gambrel-JF has two clock domains. The core clock ``core_clk`` runs the rows
in, the jets out and every register. The configuration clock ``cfg_clk`` runs
only the register port's bridge. The clocks are asynchronous to each other.
``cfg_clk`` may stop while no access is under way. It must run during a
configuration reset, which acts on its rising edges.

Ports
-----

======================  =====  ==========  ========================================
Port                    Dir    Clock       Function
======================  =====  ==========  ========================================
``core_clk``            in                 core clock, 1.403 GHz
``core_rst_n``          in     async       core reset, active low
``cfg_clk``             in                 configuration clock, 100 MHz
``cfg_rst_n``           in     async       configuration reset, active low
``tower_start``         in     core_clk    first row of an event
``tower_valid``         in     core_clk    row on ``tower_et`` is valid
``tower_et[359:0]``     in     core_clk    36 towers, lane ``l`` at ``10l+9:10l``
``jet_valid``           out    core_clk    jet word on ``jet_data`` is valid
``jet_start``           out    core_clk    first of the event's three words
``jet_data[103:0]``     out    core_clk    four jets, jet ``i`` at ``26i+25:26i``
``cfg_req``             in     cfg_clk     register request
``cfg_write``           in     cfg_clk     1 write, 0 read
``cfg_addr[7:0]``       in     cfg_clk     register address
``cfg_wdata[31:0]``     in     cfg_clk     write data
``cfg_ack``             out    cfg_clk     acknowledge
``cfg_rdata[31:0]``     out    cfg_clk     read data, valid while ``cfg_ack``
``scan_en``             in     both        scan shift enable
``scan_in[39:0]``       in     both        scan chain inputs
``scan_out[39:0]``      out    both        scan chain outputs
======================  =====  ==========  ========================================

Scan chains 0 to 38 are clocked by ``core_clk`` and chain 39 by ``cfg_clk``.
``scan_en`` is held low in functional operation. Every stage of a chain
inverts, so ``scan_out[i]`` returns the complement of the bits shifted in at
``scan_in[i]`` when chain ``i`` has an odd number of flops. The integration
notes give the length of each chain.

Release 1.1 changes nothing at the ports. Its register files' clock pins are
gated inside the block by the ports' enables, so the block draws less power
on the same workload; while ``scan_en`` is high every gate is open.

Rows in
-------

A row is sampled on every rising edge of ``core_clk`` at which
``tower_valid`` is high. ``tower_start`` is looked at only together with
``tower_valid``. There is no backpressure.

An event starts with a row that has ``tower_start`` high. Let ``c`` be the
cycle of that row and ``c_last`` the cycle of the previous accepted start. The
start is accepted when it is the first start since the core reset ended, or
when ``c - c_last`` is exactly 140 or at least 280. Any other start is
dropped and counted in ``DROP_COUNT``, and the events already in flight
finish unchanged. Rows with ``tower_valid`` high that belong to no accepted
event are ignored.

An accepted event needs ``tower_valid`` high in each of the 63 cycles after
its start, with ``tower_start`` low in all of them. If a row is missing, or a
second start arrives among them, the event is broken. A broken event is
counted in ``BROKEN_COUNT`` and sends no jets. It is counted on the second
rising edge after the edge that samples the row that breaks it. It still counts as the last
accepted start for the spacing rule, and a second start that broke it is
dropped and counted in ``DROP_COUNT`` too.

The 18-lane build, which is not signed off, takes one event every 280
cycles. Its spacing rule counts in that period, so a start is accepted when
it is the first since the core reset ended, or when ``c - c_last`` is exactly
280 or at least 560. Its rows arrive as above.

Jets out
--------

Each accepted event that is not broken sends exactly three jet words on
consecutive cycles, with ``jet_valid`` high on all three and ``jet_start``
high on the first. Word ``w`` carries jets ``4w`` to ``4w+3`` in the order
given by the specification, so word 0 holds the four highest. The third word
is launched exactly ``LATENCY`` = 390 cycles after the edge that sampled the
start row, the same for every event. ``jet_data`` and ``jet_start`` are zero whenever ``jet_valid``
is low. The specification gives ``LATENCY`` for the 18-lane build.

Register port
-------------

The port uses a four-phase request and acknowledge handshake on ``cfg_clk``.
The master drives ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` and raises
``cfg_req``, holds them until it samples ``cfg_ack`` high, then lowers
``cfg_req``. ``cfg_ack`` falls after ``cfg_req`` has fallen, and the master
must see it low before it raises the next request. Read data is valid on
``cfg_rdata`` while ``cfg_ack`` is high. A write returns zero on
``cfg_rdata``.

Registers
---------

Addresses select 32-bit registers. The counters are 32 bits wide and wrap
from 0xFFFFFFFF to 0. Bits that are not listed read as zero and
ignore writes. Addresses that are not listed read as zero and ignore writes,
and every access is acknowledged.

=======  ==================  ====  ==========  ============================================
Address  Name                Type  Reset       Fields
=======  ==================  ====  ==========  ============================================
0x00     ``ID``              RO    0x474A4603  design identifier, low byte the design revision
0x01     ``CONTROL``         RW    0x00000007  bit 0 ``flow_enable``, bit 1 ``mask_enable``,
                                               bit 2 ``jet_enable``
0x02     ``MASK_THRESHOLD``  RW    0x00000014  bits 9:0, pass-2 seed threshold
0x03     ``JET_THRESHOLD``   RW    0x00000014  bits 9:0, pass-3 seed threshold
0x04     ``EVENT_COUNT``     RO    0           accepted starts
0x05     ``DROP_COUNT``      RO    0           dropped starts
0x06     ``BROKEN_COUNT``    RO    0           broken events
=======  ==================  ====  ==========  ============================================

``ID``'s low byte is the design revision: 0x01 for releases 1.0 to 1.3,
whose ``CONTROL`` has no bit 2 and resets to 0x00000003, 0x02 for release
1.4, the metal revision, and 0x03 for release 1.5, which the table gives.

Jet output enable
-----------------

``jet_enable`` (``CONTROL`` bit 2) lets the system stop a chip from sending
jets without a reset. It is set by a core reset and keeps its value through a
configuration reset. It is not an event setting. Each event samples it once,
together with its broken flag, on a fixed rising edge after the edge that
takes its start row: 375 edges after it in the 36-lane build, and 682 in the
18-lane build. An event that samples 0 sends no jet word, and one that
samples 1 sends its three words as before, so an event never sends part of
its words. A write of ``CONTROL`` changes the bit on one edge, and applies to
the event if that edge comes before the event's sample edge, and not if it is
the sample edge or a later one. ``EVENT_COUNT``, ``DROP_COUNT`` and
``BROKEN_COUNT`` count every event as before, whether it sends or not.

Settings of an event
--------------------

``CONTROL`` bits 0 and 1, ``MASK_THRESHOLD`` and ``JET_THRESHOLD`` are copied on the second
rising edge after the edge that samples the start row, and every step of that event uses the
copy. A write that completes before the start row is sampled applies to that
event. A write whose handshake is still in progress when the start row
arrives applies either to that event or to the next one; the order is free,
but an event never sees some fields old and others new.

A counter that is read in the cycle that it counts returns either value;
the order is free.

A register access takes about 100 core cycles from request to the fall of the
acknowledge, because the request and the acknowledge each cross a two-flop
synchronizer. At 140-cycle spacing, only one settings register can therefore
be changed between two events.

Resets
------

Each reset is asynchronous at its port and released synchronously inside
its own domain. Each reset must be held low for at least three cycles of its
own clock. It takes effect from the third rising edge of its clock after the
port falls. A port that changes within the setup or hold window of an edge
may be taken one edge earlier or later than the counts in this section.

A core reset alone discards every event in flight, so none of them sends a
jet. A reset that arrives while an event's words are leaving cuts the rest of
them, and the receiver must discard a set of fewer than three words. It holds ``jet_valid`` low, returns every register to its reset value,
clears the counters and forgets the last accepted start. Rows that arrive
during it are ignored. The reset ends when its synchronizer releases, and a
start sampled on the third rising edge of ``core_clk`` after ``core_rst_n``
rises, or later, is accepted. A start on the first or second edge is ignored
with its rows and not counted. A reset must not begin within three cycles
before a set of jet words, or the set may be cut. A
request that arrives during a core reset is not acknowledged until the reset
has ended. An acknowledge that was already raised stays high, with its read
data, until ``cfg_req`` falls, even through a core reset. An access that
the core took before a core reset is acknowledged once, and a write taken so
is undone by the reset.

A configuration reset alone resets only the bridge: ``cfg_ack`` goes low and
the core's registers keep their values. After it, the bridge starts no new
request until it sees the core's acknowledge low, so an access cut by the
reset is completed or abandoned inside the core before the next one starts.
A write cut by a configuration reset may or may not have taken effect, and
the bridge serves it again if ``cfg_req`` is still high. A request raised
during it is served after it ends if ``cfg_req`` is still high, and never
performed if ``cfg_req`` has fallen by then. A request that was acknowledged before
the reset and is still held high is not performed again, and the next access
starts only after ``cfg_req`` has been seen low.

Hold both resets low from power-up. The core takes no access from the
bridge until the configuration reset has acted and been released, so the two
resets may then be released in either order. Hold ``cfg_req`` low on at
least one ``cfg_clk`` edge of the configuration reset at power-up, because
the bridge starts a request only once it has seen ``cfg_req`` low since its
last acknowledge, and its record of that is unknown at power-up.
