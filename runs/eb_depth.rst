Elastic buffer depth from the first synthesis
=============================================

The partition was synthesized with the flow's own synthesis step
(``make -f flow/block.mk BLOCK=llr_channel synth``, slow corner, 889 ps) at
the planned depth of 16 words and at 17 and 18, from commit ``10861a9`` of
the partition RTL with only the depth changed. The count is every cell of the
netlist, buffers and ties included.

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - Cells
     - Logic cells
     - Flops
     - Area (um2)
     - From 22,000
   * - 16
     - 21,640
     - 20,255
     - 6,956
     - 3,494
     - -360
   * - 17
     - 22,168
     - 20,712
     - 7,180
     - 3,611
     - +168
   * - 18
     - 22,943
     - 21,413
     - 7,308
     - 3,668
     - +943

Each word of depth adds a slot of 16 flops and its clock gate in each of the
eight lanes, about 500 cells with the wider read multiplexers. A depth of 17
comes nearest the planned 22,000 cells, so ``EB_DEPTH`` is 17. The pointers
then run through a cyclic Gray code of 34 states, and the buffers absorb 9
words of lane skew at full throughput.
