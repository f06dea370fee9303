Run from a clean checkout
=========================

Run r12 is ``make signoff`` on a fresh clone of commit fdcd9d6 with an empty
build folder, in /var/cache/brora-release, with HOME set to an empty folder
(/tmp/release_home). It rebuilt every stage from synthesis, ran the ECO with
its clock step and whole route, the final stage, the hand-off views, the
sign-off run with ``--record`` and the project's checks. It is not a release:
its commit holds the hand-off views of r09, so the sign-off's rebuilt check
cannot pass, and the ECO fixes found on r11 came after it.

A different netlist
-------------------

The clean checkout synthesized another netlist than the build folder had for
the same commit: 24 lines differ, a permutation of the buffers that
``insbuf`` puts between the merged lane reset register and its eight copies.

.. code-block:: text

   < Add ...$auto$insbuf.cc:97:execute$314413: \lane_rst[0] -> \lane_rst[1]
   > Add ...$auto$insbuf.cc:97:execute$314413: \lane_rst[0] -> \lane_rst[7]

Synthesis was then run by hand on one checkout with three values of HOME and
gave three netlists (b88157f, c2e04cf, 54d05d3 by their SHA-1); the same
HOME in two checkouts at different paths gave the same netlist. Yosys reads
its history and Python's user folder under HOME, which changes its memory
layout and so the order in which it visits equal objects. Since commit
22e137f the make recipe runs Yosys with HOME set to this run's value, which
repeated this run's netlist from another user's shell. Every later stage of
r12 therefore differs from r10 and r11 in detail, although its flow is the
same.

The stopped detailed route
--------------------------

The first detailed route of r12 was ended by the kernel's out-of-memory
killer after 17 minutes, while the build folder ran r11's sign-off and nine
hand-off sessions beside it:

.. code-block:: text

   Out of memory: Killed process 19416 (openroad.bin) total-vm:16359216kB, anon-rss:15555316kB
   make[1]: *** [Makefile:162: build/brora_dpd/droute/brora_dpd.odb] Error 137
   == final: FAIL

``make signoff`` runs each of its steps in turn and goes on after a failure,
so the next step (the hand-off) rebuilt the detailed route and everything
after it; its summary still lists the final step as failed. Test runs in the
build folder were from then on given a high out-of-memory score, so that the
kernel would end them first.
