.. ------------------------------------------------------------------
.. 001_first_synthesis.rst
.. First synthesis of the full RTL at 32 lanes
.. ------------------------------------------------------------------

=========================================
Run 001: First Synthesis at 32 Lanes
=========================================

1. Run
======

The first synthesis read the complete RTL of commit ``3145f60`` at 32
lanes with the functional-mode SDC and the slow-corner libraries
(``make synth``). It reported 45,776 cells, 6,295 of them registers, 38
clock gates kept and 5,879 um2 of standard cells. With the 9,962 um2 of the
nine macros the synthesized area is 15,841 um2.

2. Sizing
=========

The placed count lies well under the 100,000 cells that the limits allow
and near the 50,000 of the estimate. LANES stays at 32, because 16 lanes
cannot meet the sector interval of 3,456 cycles (specification section 12).
The RTL is written for 32 lanes only, so no 16-lane netlist exists. From the
unit syntheses of the lane (281 cells) and the syndrome row (6,547 cells),
whose shifters and multipliers scale with the lane count, a 16-lane block
is estimated at about 31,500 cells. This figure is an estimate and was not
synthesized.

The table below gives the unit syntheses that the estimate rests on. They
were run on each unit alone, in area mode, and are estimates of the share
of each unit in the flat netlist.

=====================  =======  ================================
Unit                   Cells    Note
=====================  =======  ================================
flip_lane              281      one of 32
syndrome_row           6,547    one of 3, after the loop change
ldpc_ctrl              2,250
rs_solver              4,258
rs_accumulator         2,096
sector_writer          1,867
sector_buffer_mux      1,937
sector_drain           603
=====================  =======  ================================

3. Outline
==========

The floorplan script computed the outline from this area at 46% starting
utilization and an aspect ratio of 1.2. The die is 209.30 x 174.42 um, the
core 34,868 um2, and the starting utilization 45.96%.

4. Timing estimate
==================

Synthesis estimated the 1,000 ps clock met with 4 ps to spare. Its latest
path ran through the 32-bit ripple increment of a counter in
``u_config_regs.u_counter_bank``.
