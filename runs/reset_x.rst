Four-state reset simulation
===========================

``scripts/check_reset_x.sh`` simulates ``iqc_top`` in Icarus from an all-unknown
state, with both resets at their minimum length, and fails if any control output
(``eq_valid``, ``apb_pready``, ``apb_pslverr``, ``apb_prdata``, ``scan_out``) is
unknown after the resets, idle and during a ``STATUS`` read.

First run (commit 02236a5, ``rst_n`` released before the APB logic had seen its
reset)::

    RESET_X FAIL STATUS read: eq_valid 0 apb_pready 1 apb_pslverr 0 apb_prdata 0000000X scan_out 00000000

The compute side left reset two clk edges before the APB logic's synchronized
reset reached the request register. It sampled an unknown request, and the loaded
flag (``loaded <= loaded | accept``) kept the unknown for good. In silicon the
request would be 0 or 1 at random, and a 1 would load undefined settings with the
loaded flag set. The specification now requires ``rst_n`` to stay low at power-up
until three ``apb_pclk`` edges after ``apb_presetn`` falls, and the simulation
follows that order:

    RESET_X PASS

Seen to fail on a bad input: a copy of the RTL in which the loaded flag keeps its
value in reset instead of clearing gave ``RESET_X FAIL STATUS read ... apb_prdata
0000000X`` and exit status 1. A copy with ``eq_valid`` left without reset still
passed, because that register takes a known tile valid one edge after the reset;
the check looks at outputs, not at every register.
