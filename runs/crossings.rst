Reset and crossing structure
============================

The top's placed database of place-2 (5:1 floorplan, scan stitched) was
judged by the sign-off command's structure and crossing checks alone::

   signoff run signoff/piu.toml --only structure,crossings -D build=<copy of the placed database>

.. code-block:: text

   PASS  structure    7 of 7 items passed, 20 s
   PASS  crossings    6 of 6 items passed, 29 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/rst_n

The crossing table shows each raw reset reaching only its own domain's two
chains, so an asynchronous assertion never reaches the D logic of a
synchronous-reset flop:

.. code-block:: text

   func  rst_n      asynchronous  u_core_reset.chain[0]_reg       clk      reset/rst_n
   func  rst_n      asynchronous  u_core_reset.chain[1]_reg       clk      reset/rst_n
   func  rst_n      asynchronous  u_core_reset.u_release.meta_reg clk      reset/rst_n
   func  reg_rst_n  asynchronous  u_reg_reset.chain[0]_reg        reg_clk  reset/rst_n
   func  reg_rst_n  asynchronous  u_reg_reset.chain[1]_reg        reg_clk  reset/rst_n
   func  reg_rst_n  asynchronous  u_reg_reset.u_release.meta_reg  reg_clk  reset/rst_n

The request, acknowledge, valid, current and status bits cross through
two-flop synchronizers, and the scale and clear data are qualified by the
synchronized request. The shift-mode entry for the resets (scheme other) is
taken on its reason and is not verified, and the stability of the held data
is left to the bench. This ran on a placed database, not a routed one, so it
stands until the full sign-off run.

After the register side's current bit was gated by its reset gate (so that
the core sees PENDING from the assertion of ``reg_rst_n``), the crossing
check was run again on the new top netlist, synthesized and linked into a
database without placement. It first failed on the new path:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_reset.chain[1]_reg (reg_clk)
        to u_core_regs.u_current_sync.meta_reg (clk)

The configuration now names the reset gate in the synchronizer's
``gated_by`` and lists the gate's own crossing, and the check passes:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 26 s
