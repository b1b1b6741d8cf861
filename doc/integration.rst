Sherman-DUC integration notes
=============================

Sherman-DUC is delivered as one hard macro, ``sherman_duc``, with GDS, LEF, Liberty at the SS, TT and FF corners,
netlists of the tile and the block, SPEF and SDC, and the pin map. These notes say what the chip around it must
provide. Ports and registers are specified in :doc:`interface`.

Clocks
------

``clk`` is the compute clock at 1.0 GHz, half the DAC rate, and enters on the south edge beside the PLL keep-out.
The macro's own tree brings it to every register within 590 ps of the pin and 100 ps of skew, so the DAC serializers
should be clocked from the same PLL output with the macro's insertion delay taken into account. ``hclk`` is the AHB
clock at 500 MHz and enters at north centre. The two clocks are asynchronous. Both must run while either reset is
asserted.

Port budgets
------------

Every budget counts from the mean clock arrival at the macro's registers.

=================  =====  ===========================================================================
ports              clock  budget
=================  =====  ===========================================================================
``bb_*``           clk    input valid 400 ps after the edge (adjacent DSP)
``slot_phase``     clk    output, 400 ps of the cycle left to the DSP
``dac_data``       clk    output, 500 ps left to the serializers past the analog boundary
``sync``           clk    input valid 450 ps after the edge
``ahb_*``          hclk   inputs valid 900 ps after the edge, outputs leave 900 ps
``hresetn``        hclk   released 900 ps after the edge, like the bus signals
``scan_*``         both   4 ns in and out, in ``shift`` mode at 100 MHz
``rst_n``          --     asynchronous
=================  =====  ===========================================================================

Reset and start-up
------------------

``rst_n`` may be asserted and released at any time, and must stay low for at least four ``hclk`` cycles. About 75
cycles after its release the macro launches its own landing, ``slot_phase`` starts to toggle, and STATUS bit 0
falls. The DSP should start its sample stream on the first cycle with ``slot_phase`` high. ``hresetn`` follows the
AMBA rule: asynchronous assertion and release on an ``hclk`` edge.

Settings
--------

Write FTW, POFF and CTRL of any channels, wait until STATUS bit 1 is low, then raise ``sync`` for one cycle. All
sixteen channels switch on the same DAC sample, 20 cycles after ``sync``. A sync does not move the input slots, so
it may be sent at any time without disturbing the sample stream.

Floorplan and pins
------------------

Baseband inputs enter on the north edge above their columns, channels k and k + 8 above column k. DAC data leaves on
the south edge below the columns. AHB-Lite, ``hclk``, ``hresetn``, ``rst_n``, ``sync`` and ``slot_phase`` sit at
north centre. The south centre of the macro is the PLL keep-out, the size of one tile, with no cells and no
routing below M6. The chip may route over it on M6 and above only.

Power
-----

The macro's grid ends in an M8 and M9 mesh, to be fed from bumps on the M9 straps at most 50 um apart, each with a
pad of about 16 um along its strap. The static drop inside the macro is held to 3% of the supply with those bumps
as its sources, and was 2.31% at the top plus 0.15% inside a tile in the sign-off runs r10 and r09. The macro draws
337.6 mW at TT in the sustained sixteen-channel workload, 20.85 mW of it in each tile. The chip's own drop to the
bumps comes on top.

Test
----

The macro has 34 scan chains. ``scan_in[31:0]`` and ``scan_out[31:0]`` carry the tile chains, four for each column,
entering above the column's north tile and leaving below its south tile. Bits 32 and 33 are the top logic's chains
on ``clk`` and ``hclk``. Shift at 100 MHz with ``scan_en`` high. ASAP7's scan flip-flop has only an inverted
output, so every chain inverts at each flip-flop. The chain lengths are in the scan report of the release.
