Integration notes
=================

These notes are for the chip team that places psr_top in the always-on
display engine. The ports and registers are given in Interface.

Clocks
------

clk is the display engine's core clock at 943 ps. It may be stopped
between updates, with both edges clean. ring_clk is the 50 MHz register ring
clock, asynchronous to clk, and must run whenever the ring is used. Every
crossing between the two domains is inside psr_top, through two-stage
synchronizers or the status handshake, so no timing relation is needed
between them.

In shift mode the tester drives clk and ring_clk at 100 MHz with test_mode
and scan_en high. Each of the 22 chains has its own scan_in and scan_out pin.

Resets
------

rst_n and ring_rst_n are asynchronous, active low and independent. Hold
rst_n low for at least 16 clk cycles with clk running, and ring_rst_n for at
least 4 ring_clk cycles. The effect of each reset alone is given in
Specification, Reset and force.

The DSI transmitter's line buffer must be reset by the same rst_n. After a
core reset the composer assumes DSI_DEPTH free lines, so a transmitter that
kept lines from before the reset would return credits for them and overflow
its buffer.

Software sequence
-----------------

After power-up, write DSI_DEPTH with the transmitter's buffer depth in
lines, and then set CTRL.display_on. The first frame after a core reset is
forced, so every well-formed tile of it is written to the banks. Scanout
shows stale banks until that frame has been committed, so you can wait for
FRAMES to advance before you set display_on. Change DSI_DEPTH only while
display_on is 0, and let the transmitter drain for one line time after
clearing display_on before you set it again.

Renderers
---------

Each renderer must send its tiles in ascending index order, 16 beats per
tile, with renderK_last on the sixteenth beat. A frame may start at any tile
after a core reset. A renderer that stops sending holds every other stream
at the next frame barrier, because a frame closes only when all four
streams have ended it.

Forced refresh
--------------

In the ECO revision you can make the next frame rewrite every tile, for
example after an ESD reset of the panel. Write CTRL with bit 15
(force_changed) set and bit 0 at the display_on value that you want, such
as 0x8001 with the display on. The next frame that the compositor renders is
forced, status_forced and ERRORS.forced show it when it closes, and scanout
shows the whole picture once the frame has been committed. A second write
made while bit 15 still reads 1 joins the first request, so the frame that
serves both can be one that began before the second write. That frame still
closes after the write with every tile rewritten. A ring reset can
drop a request that has not reached the core, for example while clk is
stopped, so write it again after a ring reset. Around a ring reset, a core
reset or a stop of clk, a request can force one frame more than the one you
expect. A forced frame only rewrites hashes and block codes, so the extra
frame costs power and nothing else. The exact timing is in Interface, ECO
revision.

Spare inputs
------------

Each partition has four spare inputs, spare_in[3:0], tied low at the top by
tie cells beside the partition pins. They are kept for late functional
changes, together with a group of spare gates in every level and the
reserved bit 15 of CTRL. The base revision leaves them unused. The ECO
revision uses spare_in[0] of every lane and of the hash partition, and
CTRL bit 15.
