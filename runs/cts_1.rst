cts_1: first clock tree
=======================

The stock tree builder with our post-tree hook (SDC read again with the built
tree, then ``repair_timing`` with a 20 ps hold margin) met setup and failed
hold.

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 12589 endpoints with hold violations.
       final |       0 |    8528 |            0 |   +10.7% | -60.776 | -18869.900 | u_ctx_store.held_hot[3]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 15.85
   worst slack min -60.78

The worst hold path at FF is a scan hop from a stream-pipeline flop to a
descriptor queue flop whose clock arrives 84 ps later:

.. code-block:: text

                      184.3  184.3   clock network delay (propagated)
   ...   u_stream_delay.tx_data[94]$_DFF_P_/QN
   ...   u_desc_queue.entries[2][85]$_DFFE_PP_/SI
                      268.0  268.0   clock network delay (propagated)
                              -58.6   slack (VIOLATED)

Diagnosis: the hold failures are nearly all scan hops between flops of one
chain that sit on branches of the tree with very different insertion delay.
The spread comes from the tree itself, not from the logic, and 8,528 buffers
would push the block 9,000 instances past its planned size. The fix goes to
the tree (macro clock pins on the register tree, clock wire resistance, the
balance of gated branches) and to the chain order, and is recorded in
:doc:`cts_skew`.
