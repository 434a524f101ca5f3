Placement on the 5:1 strip
==========================

After the first placement the partition was made taller (core north edge at
127.44 um) and the top's centre column was derived from a 5:1 die. Both
levels were placed again with ``make place DESIGN=piu_part``,
``make abstract`` and ``make place DESIGN=piu``.

==================  =====================  ========  ===  ========  ============
Run                 Die (um)               WNS (ps)  TNS  Overflow  Utilization
==================  =====================  ========  ===  ========  ============
piu_part, place-2   158.976 x 127.710      +85.5     0    0         48.5%
piu, place-2        746.496 x 149.310      +71.6     0    7,865     78.9%
piu, place-3        762.912 x 152.550      +86.2     0    224       75.5%
==================  =====================  ========  ===  ========  ============

Timing is at SS with placement parasitics and ideal clocks. Utilization of
the top counts the partitions as macros.

place-2 of the top kept the 14.04 um north band. The ingress and the
register logic stayed in the centre column and the south band, but the
overflow moved into the north band over the row-pin windows of part1 and
part2:

.. code-block:: text

   M2              751960        267681           35.60%             5 /  0 / 4251
   M4              732039        218372           29.83%             4 /  0 / 1835
   M6              507579         98330           19.37%             2 /  0 / 612

That is where the shared row bus to the outer partitions passes over the
inner partitions' band registers, which the narrower partition packs into a
row-pin window of 81 um instead of 145. For place-3 the north band was raised
to 17.28 um (64 rows) and placement blockages of 30% over the bands outside
the centre column steer global placement. The horizontal overflow is gone:

.. code-block:: text

   Total          4885141        689581           14.12%             0 /  1 / 224

The 224 left are vertical, on one net: a buffer that ``repair_design`` put in
the south band at x = 215 um drives a gate in the north band straight across
part1, and the global router puts it on M3, where the partition leaves no
tracks. The router almost never uses M7 over the partitions (25 units of
demand) although the abstract leaves it free. The cause is not found. Keeping
buffers off the partitions' span, or the router's use of M7, is the next fix.

The register file sits beside its west pins, and its scale transfer and
handshake run along the south band to the centre.

place-3 of the top used the RTL with the reset-gated current bit (the top's
own cells fell from 19,683 to 19,328 at synthesis). ``make check-floorplan``
passes on both levels, with the new outline check seen failing once on a
copy of the top widened by 40 um (5.263:1).

Not checked: hold, clock trees, routing, corners other than SS, IR drop.
