Pair depth
==========

``make test-depth`` runs the top-level bench with a probe of its own
(``tests/depth/piu_depth_tb.sv``) that matches every pair's issue in each
partition (``pair_issue``) with its byte entering the packer's staging word
(``byte_staged``), and fails if a pair takes more than 21 cycles or if the
depth is not the same for every pair.

.. code-block:: text

   DEPTH partition 0: 1755 pairs, depth 19 to 19 cycles
   DEPTH partition 1: 1755 pairs, depth 19 to 19 cycles
   DEPTH partition 2: 1755 pairs, depth 19 to 19 cycles
   DEPTH partition 3: 1755 pairs, depth 19 to 19 cycles
   DEPTH 19 cycles from issue to staging word
   7020 passed, 0 failed

The byte leaves the partition 16 cycles after the issue (an assertion in
``piu_part`` holds it there), and the band register and the packer's input
register add 3. A copy of the design with three more registers in the south
band was built outside the repository to see the test fail:

.. code-block:: text

   DEPTH 22 cycles from issue to staging word
   0 passed, 7020 failed
