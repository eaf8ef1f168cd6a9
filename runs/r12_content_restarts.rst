r12: flow stages restarted by content
=====================================

Every output of the flow now has a record beside it (``OUTPUT.inputs``)
with the SHA-256 of the output and of each input it was made from. An
output is made again only when the content of one of these changes, and a
date alone decides nothing. Both levels were rebuilt under the new rules on
release 1.0's build folder, and their final DEFs are release 1.0's.

Cause
-----

Both levels decided by dates. Make's own rules compared the RTL,
constraints, synthesis script, bank views and the view and picture scripts
with their outputs, and ``restart_stale`` removed a stage result older than
one of its hook scripts. The flow scripts' own Makefile compares project
files too: ``FOOTPRINT_TCL`` (the level's ``pins.tcl``) with the floorplan,
``PDN_TCL`` with the grid and ``PRE_GLOBAL_ROUTE_TCL`` with global routing.
A checkout laid anew is newer than every output, so it redid both levels
from synthesis. A comment added to ``flow/embc_bank/pins.tcl`` redid the bank
from its floorplan, and then the whole cluster, because the bank's views
came out newer. The cluster's final copies, DEF, picture and views were
written again at every call.

Design
------

``flow/common/stamps.py`` writes and compares the records, using only the
Python standard library. An input is a file, ``program:NAME`` or
``tree:FOLDER``. A program is the executable that the path finds, with its
content, and for a wrapper script also the programs that it names by path.
A tree is every file under a folder. Settings that make passes to the tools
(cells not to use, corners, the tree builder's limits) are recorded as
text. The thread count is no input, because the layouts made here at 4
threads are byte-equal to release 1.0's, which were made at 8.

The results of the stage scripts are held in one record for each restart
point, and each record lists the outputs of the record before it among its
inputs.

.. list-table::
   :header-rows: 1

   * - record (first output)
     - inputs besides the record before
   * - ``synth/synth.v``
     - RTL, constraints and the file they source, ``tools/synth.tcl``, the
       platform, the synthesis program and its cells not to use; for the
       cluster also the bank's slow view
   * - ``1_synth.odb``
     - ``1_2_yosys.v`` and ``.sdc``, ``config.mk``, constraints, the flow
       scripts (``$FLOW_HOME/Makefile``, ``scripts``, ``util``), the
       platform, the place-and-route program and the cells not to use; for
       the cluster also the bank's abstract and slow view
   * - ``2_1_floorplan.odb``, ``2_4_floorplan_pdn.odb``,
       ``3_1_place_gp_skip_io.odb``
     - the floorplan, grid and placement hooks, as ``restart_stale`` had
       them, and the cluster's ``post_global_place.tcl``
   * - ``4_1_cts.odb``
     - the clock-tree hooks, the corners and the tree builder's limits
   * - ``5_1_grt.odb``
     - ``pre_global_route.tcl`` (cluster) or ``padding.tcl`` (bank)
   * - ``5_2_route.odb``
     - ``clock_layer_eco.tcl`` and the two files from ``checks/`` that it
       sources
   * - ``6_final.odb``
     - the cluster's ``final_report.tcl``
   * - ``6_final.gds``
     - the final DEF, the GDS program, the platform and, for the cluster,
       the bank's GDS
   * - final copies, DEF, pictures and views
     - the final database or DEF and the scripts, abstracts and programs
       that read them

Before each call of the stage scripts, ``content_settle`` walks the level's
records. A record whose outputs or inputs changed is removed with its
outputs. A record with an input that is still to be made is left until its
own stage. The rest are taken in time order, each after the records that
make its inputs, and from the first that is older than one of its inputs on
they get new times in that order, so that the stage scripts' date rules
find them up to date. ``restart_stale`` then compares the records of the
stages about to run with the present list of inputs and settings, and the
call ends by writing those records again. Make's own rules compare content
in their recipes. Because each stage is compared with what it was made
from, a stage made again with a byte-equal result keeps the stages after
it.

A later stage, such as the ECO on the cluster's final database, uses the
same functions in its recipe::

    @if $(call content_stale,OUTPUTS,INPUTS,SETTINGS); then \
      ... && $(call content_record,OUTPUTS,INPUTS,SETTINGS); \
    fi

Runs
----

The runs were made in a clone of 771df6f with this change, with release
1.0's clean build folder as ``build/``, at ``THREADS=4``. The first call
had no records, so it made every stage again::

    make bank-views cluster-views THREADS=4
    find . -path ./build -prune -o -type f -print | xargs touch
    make bank-views cluster-views THREADS=4

The first call took 476 s. The final DEFs have release 1.0's SHA-256::

    ad5fa58e2b0c74690d57bbed8b29ffb3c541156133b699de8854369582f73054  build/embc_bank/final/embc_bank.def
    2b47263955c67b272929acf6fbcc121c3073e03f7611bd3c0b9e8ec255bc6098  build/embc_cluster/final/embc_cluster.def

The netlists, views, abstracts and pictures of both levels are byte-equal
to release 1.0's too. The GDS files differ in their time stamps only, and
KLayout's layout comparison finds them equal to release 1.0's.

After every file of the checkout was touched, the second call made nothing
in 15 s. The first settle of each level dated its 52 outputs anew::

    content: build/embc_bank: 52 outputs kept, 52 of them dated anew in their order, 0 records removed, 0 waiting
    make[1]: Nothing to be done for 'floorplan'.
    content: build/embc_bank: 52 outputs kept, 0 of them dated anew in their order, 0 records removed, 0 waiting
    make[1]: Nothing to be done for 'place'.
    ...
    final: embc_bank GDS is kept, its final DEF and merge inputs are unchanged
    content: build/embc_cluster: 52 outputs kept, 52 of them dated anew in their order, 0 records removed, 0 waiting
    ...
    final: embc_cluster GDS is kept, its final DEF and merge inputs are unchanged

A comment line added to ``flow/embc_cluster/pre_global_route.tcl`` made
global routing run again. Its database came out byte-equal, so routing,
fill, the final report, the GDS and the views were kept and dated after it::

    content: build/embc_cluster/results/asap7/embc_cluster/base/5_1_grt.odb removed, flow/embc_cluster/pre_global_route.tcl changed
    content: build/embc_cluster: 46 outputs kept, 0 of them dated anew in their order, 1 records removed, 1 waiting
    ...
    Running global_route.tcl, stage 5_1_grt
    content: build/embc_cluster: 52 outputs kept, 28 of them dated anew in their order, 0 records removed, 0 waiting
    final: embc_cluster GDS is kept, its final DEF and merge inputs are unchanged

Removing the comment again gave the same lines, since the script's content
changed once more. A comment in ``flow/embc_bank/pins.tcl`` made the bank's
floorplan, macro, tap and grid steps run again, and nothing else at either
level. The final call made nothing, and the final DEFs kept release 1.0's
checksums.

.. list-table::
   :header-rows: 1

   * - case
     - date rules of 771df6f
     - content records
   * - clone laid on release 1.0's build folder
     - both levels from synthesis, 475 s
     - both levels from synthesis, 476 s, as no record existed yet
   * - every checkout file touched
     - both levels from synthesis (as above)
     - nothing made, 15 s
   * - call with nothing changed
     - cluster copies, DEF, picture and views written again (not timed)
     - nothing made, 15 s
   * - comment added to ``pre_global_route.tcl``, then removed
     - cluster from global routing on (not run)
     - cluster global routing only, 49 s and 50 s
   * - comment added to the bank's ``pins.tcl``, then removed
     - bank from its floorplan, cluster from synthesis, 460 s (added only)
     - bank floorplan and grid only, 22 s and 23 s

Two faults were found on the way. A first version removed every record
after a changed one, as the date rules did, and the same hook comment then
redid the cluster from global routing through its views in 319 s. In the
first whole rebuild the GDS step kept its two KLayout technology files from
before, older than the final DEF, so every settle dated all outputs anew.
A changed GDS record now has all its outputs removed before the merge.

Not checked
-----------

The hook lists are kept by hand, as before, so a file that a hook reads and
no list names is not compared. The programs' shared libraries and the
Python interpreter are not recorded. A GDS streamed again carries new time
stamps, so a bank whose GDS is made again always redoes the cluster's merge.
Two make calls on one level at once were not tried. The placed reports and
pictures (``bank-report``, ``cluster-report``, the images and
``run-pictures``) still run at every call and keep no record.
