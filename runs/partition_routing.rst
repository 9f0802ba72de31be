Routing of the partitions
=========================

Both partitions are routed by ``make route-psr_lane`` and ``make
route-psr_hash`` on M2 to M6, with M1 for cell pins only, four threads a
partition. The routing stage took 57 minutes for the lane and 18 for the
hash partition, on a machine shared with other jobs. Global routing repairs
setup and hold once more with its own parasitics, and the detailed router
runs until no marker is left. ASAP7 has no antenna rules, so the antenna
steps of the flow find nothing to repair.

SRAM pins off the track grid
----------------------------

The first detailed route of the lane stopped in its first pass, and that of
the hash partition kept 57 markers that no later pass removed::

   [ERROR DRT-0255] Maze Route cannot find path of net net2529 in worker of routeBox ( 51870 151620 ) ( 55860 155610 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clock_sram_net_1 in worker of routeBox ( 51870 167580 ) ( 55860 171570 ).
   [WARNING DRT-0418] Term u_banks.g_bank\[3\].u_sram.u_ram/wd_in[9] has no pins on routing grid

Every marker of the hash partition lay on the pin edge of an SRAM, as a
short or a spacing error between a wire and the SRAM's M4 obstruction. The
SRAM pins are 24 nm squares on M4, 48 nm apart, and with the SRAMs on the
core's lower edge (y = 1.08 um) every pin lay half a pitch off the M4
tracks. ``place_sram`` now raises each SRAM until its pins lie on M4 tracks,
which moves it up by 24 nm.

With the pins on the tracks, the hash partition ended its route with one
spacing marker, between the lowest pin of its upper bank and the
obstruction of the bank below, which abutted it. The banks of a column now
stand 0.24 um apart, and both partitions then routed clean.

.. list-table::
   :header-rows: 1

   * - Run
     - psr_lane
     - psr_hash
   * - SRAMs at y = 1.08 um, abutted
     - DRT-0255 in the first pass
     - 57 markers, unchanged from pass 4 to 6
   * - Pins on M4 tracks, abutted
     - not finished (stopped for the next fix)
     - 1 marker, unchanged from pass 7 to 16
   * - Pins on M4 tracks, banks 0.24 um apart
     - 0 markers after pass 6
     - 0 markers after pass 4

The moved SRAMs also move the partial M6 straps at the top edge of the
core by 0.128 um, so the source points that the floorplan writes to
``power_sources.toml`` differ from the committed ones in their last point
per strap.

Leaf clusters
-------------

The first routed hash partition had 63 ps of register skew at the slow
corner, twice the estimate at the tree stage, and its clock slew at the
typical corner was 77 ps on 32 pins. The leaves then took up to 50
registers over 50 um, and the routed leaf wires, mostly on M2 and M3,
were far more resistive than the M5 estimate of the tree builder::

   50   27.2   32.3   79.5 1181.4 ^ clkbuf_leaf_1_clk_regs/Y (BUFx24_ASAP7_75t_L)
                46.5   10.7 1192.0 ^ gen_stream[0].u_stream.u_input.skid_data[79]$_DFFE_PP_/CLK

Leaf clusters now take up to 25 registers within 20 um. The tree stage
gave the same insertion delay with them and fewer hold buffers (lane 507,
hash 228), and the clock slew passed. The hash partition's routed skew
stayed near 58 ps, because its gated CRC branches arrive about 50 ps before
the ungated registers after routing (see the sign-off record).

Global route
------------

Global route repairs with 25 ps of setup margin and 20% of slew margin,
more than placement, because its parasitics read both too well (see the
sign-off record). The last runs reported::

   psr_lane: After global route, slow corner: setup WNS 26.1 ps, TNS 0.0 ps, hold WNS 23.8 ps, TNS 0.0 ps
   psr_lane: After global route, fast corner: setup WNS 201.7 ps, TNS 0.0 ps, hold WNS 11.9 ps, TNS 0.0 ps
   psr_hash: After global route, slow corner: setup WNS 37.9 ps, TNS 0.0 ps, hold WNS 16.2 ps, TNS 0.0 ps
   psr_hash: After global route, fast corner: setup WNS 196.5 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps

Neither partition overflows at global route. The hash partition, which is
narrow and tall, uses M3 most (60% of its resources), and the lane M3 too
(57%). M6 carries almost no signal.

Not checked
-----------

The routing itself is judged by sign-off (routing, drc, lvs). The flow's
own check of antennas cannot find anything on this kit.
