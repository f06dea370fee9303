Stopped stages
==============

In run r18 a stop at a session's end during the detailed route's extraction
left the routed database in ``droute/`` without its SPEF, and ``make`` took
the stage as done. Since commit f596096 every stage runs in a folder named
after it with ``.partial`` added (``STAGE_DIR`` points there), and only when
its last command has finished does that folder take the stage folder's place,
with the stage's hash file copied in. The ECO reads its earlier steps from its
own folder, the hand-off writes into ``handoff.partial`` the same way, and the
supply bump file of ``make bumps`` is written under another name and then
renamed. A stage stopped at any point therefore leaves no database, netlist or
report in its stage folder, and the next ``make`` runs it again whole.

The stop was tried twice on copies of run r18's build folder, each time with
a script that started the stage, held the OpenROAD process with ``SIGSTOP``
once the first layout file of the stage appeared in ``.partial``, and then
ended make and its children with ``SIGKILL``.

Floorplan stage
---------------

``make BUILD_DIR=build/stoptest floorplan`` with r18's netlist. The stage
was held the moment its database file appeared. OpenROAD writes the
51,247,192-byte database in one write, so the file was already whole, but the
stage had not finished (its log stopped at 8,192 bytes of 8,615):

.. code-block:: text

   make 1 stopped: exit 137
   build/stoptest/floorplan:        inputs.sha only
   build/stoptest/floorplan.partial: brora_dpd.odb 51247192, floorplan.log 8192
   == make 2
   make 2 exit 0
   build/stoptest/floorplan:        brora_dpd.odb 51247192, floorplan.log 8615, inputs.sha, reports
   floorplan database equals r18's
   == make 3
   make 3 exit 0

The second make ran the stage again and its database equals r18's byte for
byte. The third found nothing to do. That build folder has another name than
``build/brora_dpd``, so its hash files differ from r18's and it remade the
floorplan once before the stop as well; the final stage below was therefore
stopped in a clone whose build folder keeps r18's name.

Final stage
-----------

``make FINAL_SOURCE=droute final`` in a clone of f596096 whose build folder
holds copies of r18's stages from synthesis to the detailed route, with their
time stamps. The stage was held when its DEF had appeared, before the
netlists, database, SPEF and GDS were written:

.. code-block:: text

   make 1 started 12:06:46
   openroad held at 12:07:19.59 with 133583641 bytes of the DEF written
   build/brora_dpd/final.partial: brora_dpd.def, final.log 4096, reports
   make 1 stopped: exit 137
   build/brora_dpd/final:         inputs.sha only
   == make 2 12:07:19
   make 2 exit 0 12:10:16
   build/brora_dpd/final: brora_dpd.def 133583641, .gds, .odb, .pwr.v, .spef, .v, final.log, gds.log, inputs.sha, reports
   == make 3
   make 3 exit 0

The second make ran the final stage whole (its three commands, 177 s) and the
third ran nothing. The DEF, too, is written in one call, so neither stop left
a file cut short on disk; what the stops show is that a stage with some of its
outputs written is not taken as done.

Not run
-------

No stage was stopped in the middle of a long write, and the ECO and the
hand-off were not stopped. Their recipes use the same two steps as the stages
above.
