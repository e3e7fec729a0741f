synth_1: first synthesis at full size
=====================================

The first synthesis of the whole RTL in the flow (Yosys with slang, ASAP7 LVT
and SLVT at SS, no ABC adder map) gave 40,086 cells, of which 9,338 are flops,
9 clock gates and 8 macros. The cell area is 9,464 um2 with the macros
(3,933 um2), so the standard cells take about 5,530 um2 against the 7,500 um2
of the plan's estimate.

.. code-block:: text

       40086 9.46E+03 cells
        9338 2.72E+03   DFFHQNx1_ASAP7_75t_L
      Chip area for module '\rxv_top': 9464.361360

Decision on size
----------------

The count at placement (``place_1``) is 46,400 instances with 4,330 taps and
end caps. The clock tree (about 600 cells) and hold buffers come on top, so
the design lands near the planned 50,000 instances with ``DESC_DEPTH`` at its
planned 8. The depth stays at 8, and nothing was added to reach a size.

The synthesized netlist in the later CI run (GAP descriptor PSN change) has
39,933 cells and the same flop count.
