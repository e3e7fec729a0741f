place_1: placement on the designed floorplan
============================================

The floorplan hook sized the core from the synthesized area at 52%
utilization with height 1.25 times width: core 125.4 x 156.9 um, die
129.8 x 161.2 um. The macros sit as designed, the static bank pairs along the
north with their pins facing across 12 um channels, and the regfile pairs
along the south.

.. code-block:: text

   Floorplan: core 125.442 x 156.870 um (H/W 1.251), die 129.762 x 161.190 um, utilization 52.0%
   Design area 10513 um^2 53% utilization.

Timing at SS with ideal clocks and placement parasitics, with the 5% derates,
10% on the macros and the locked uncertainties:

.. code-block:: text

   wns 42.695791517462375
   tns 0.0
   Endpoint: desc_data[56] (output port clocked by clk_core)
                              42.7   slack (MET)

The worst path runs from a descriptor queue entry through the head select and
the zero mask to ``desc_data``. The context pipeline's S3 to S5 arithmetic,
which counted 19 to 21 cells deep in a unit synthesis, met at placement, so no
RTL change was made.

Scan chains were stitched after global placement: 28 chains, 23 on
``clk_core`` (353 or 354 flops), 4 on ``clk_pt`` (288 or 289) and 1 on
``clk_reg`` (49).

Not run here: hold (ideal clocks), global route and congestion.

.. image:: place_1.png
