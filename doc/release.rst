Culcairn-EMBC release 1.0
=========================

Release 1.0 is the design, constraints and flow of commit a5120ed. The
documentation commits after it change no file that a build reads. Every
figure below names the run that made it; the records are in ``runs/``.

The ``make`` targets, stages and document sections that this note names
are those of commit cbf6f6a, which rebuilds and signs off releases 1.0 to
1.3. Release 1.4 lays the cluster out anew (*Culcairn-EMBC release 1.4*).

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into
``build/handoff``, one folder a level, and writes ``build/handoff/MANIFEST``
with the commit, each level's sign-off run and verdict, and the SHA-256 and
source of every file. *Culcairn-EMBC integration notes*, section "Hand-off
views", describes each view.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - ``embc_cluster``
     - ``embc_bank``
   * - GDS
     - ``embc_cluster.gds``, the four partitions merged
     - ``embc_bank.gds``
   * - Abstract
     - ``embc_cluster.lef``
     - (the flow's ``embc_bank.lef``, used by the cluster)
   * - Timing model
     - ``embc_cluster_{func,shift}_{SS,TT,FF}.lib``
     - (the flow's partition views, one session a corner)
   * - Netlist, DEF
     - ``embc_cluster.v``, ``embc_cluster.def``
     - ``embc_bank.v``, ``embc_bank.def``
   * - Constraints
     - ``embc_cluster.func.sdc``, ``embc_cluster.shift.sdc``
     - ``embc_bank.func.sdc``, ``embc_bank.shift.sdc``
   * - Parasitics
     - ``embc_cluster_{SS,TT,FF}.spef``, from the sign-off run
     - ``embc_bank_{SS,TT,FF}.spef``, from the sign-off run
   * - Pin table, scan chains, rules report
     - ``embc_cluster_pins.csv``, ``embc_cluster_scan_chains.csv``,
       ``embc_cluster_rules.txt``
     - ``embc_bank_pins.csv``, ``embc_bank_scan_chains.csv``,
       ``embc_bank_rules.txt``

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Whole sign-off of ``embc_bank`` and ``embc_cluster`` with
       ``--record`` (run r11)
     - SIGNOFF PASS at both levels. The cluster's first run on the final
       layout failed its DRC on V7.M7.EN.1 at three M7 strap ends, fixed
       in 7ab51d1 and run again.
   * - Release runs, ``signoff run --release`` on both levels (run r11)
     - SIGNOFF PASS at both levels, every recorded figure equal.
   * - The project's own checks (``make checks``, ``make scanshift``,
       ``make fourstate``, ``make test-floorplan``)
     - All pass on the signed-off layouts (run r11).
   * - ``make handoff-views`` and its fail cases
     - Every view written, none missed; largest timing-model gap 1.55 ps
       against 5 ps; 1,829 of 1,829 kept tracks open in the abstract.
   * - ``make signoff`` from a fresh clone into an empty build folder,
       then ``make handoff``
     - A fresh clone of a5120ed, 86 minutes: SIGNOFF PASS at both levels
       with every recorded figure equal, and every own check passed with
       the same figures. Its final DEFs, netlists, abstract and timing
       models equal the working tree's, and its GDS and SPEF differ only in
       their time stamps. ``make handoff`` then wrote all 33 files with no
       miss.
   * - Protocol models (``make model``)
     - The 4 passing runs find no error, and each of the 12 runs with one
       fix removed stops on its own counterexample (rumur 2025.02.02).
   * - Landing checks (``.ci/run``)
     - In a fresh clone of 6951827 with an empty HOME: 9 passed, 0 failed,
       in 934 s against the aim of 20 minutes.

Surviving mutants
-----------------

The sign-off command's mutant check passes at both levels, 28 of 30 (17 of
20 in control logic) at the bank and 29 of 30 (18 of 20) at the cluster.
These survive, each for the reason that *Culcairn-EMBC specification*,
section "Verification and sign-off", gives in full:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Mutant
     - Why it survives
   * - bank
     - A fill-buffer entry's clock gate closed during reset
     - Equivalent: no entry is read before its first write after reset.
   * - bank
     - The fill path writes an admitted fill's last beat again while it
       waits for the tag stage
     - Same data to the same address; it changes only a wait that the
       specification gives no cycle count for.
   * - bank
     - One partial-sum read enable stuck at 1
     - The extra reads return data that no stage takes.
   * - bank
     - The beside-read term ignores a forced drain in the same cycle
     - Probably equivalent: a forced drain reads the same address with the
       same touched bit.
   * - bank
     - A drain-buffer entry's clock gate closed during reset
     - Equivalent: an entry is sent only after a beat has been loaded.
   * - cluster
     - Bit 17 of the lookup counter stuck at 0
     - Only 131,072 lookups after a reset reach it.
   * - cluster
     - Bit 22 of the fill-error counter stuck at 0
     - Only millions of fill errors reach it.
   * - cluster
     - The miss queue writes a waiter slot whatever the request and merge
       conditions
     - Equivalent: the slot written lies past the entry's last waiter.

Allowed items and exceptions
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Level
     - Item
     - Reason
   * - cluster
     - Constant outputs ``axi_araddr[6:0]``, ``axi_arlen``, ``axi_arsize``,
       ``axi_arburst``
     - Every fetch is one 128-byte aligned row in eight 16-byte INCR beats.
   * - cluster
     - Unread inputs ``ahb_htrans[0]`` and ``lkp_data[47:45]``
     - A transfer is taken on HTRANS[1] alone, and the lookup's top three
       bits are reserved.
   * - bank
     - Unread input ``msa_entry``
     - Miss answers return in message order with one message outstanding.
   * - both
     - Scan ports inserted at layout, compared with ``scan_en`` at 0
     - Scan flops are swapped in after the floorplan and stitched after
       global placement.
   * - cluster
     - Crossings: two-flop synchronizers on the register handshake and the
       interrupt, qualified data of the register access, and the resets'
       synchronizers
     - Each named in the sign-off configuration with its scheme.
   * - cluster
     - The core reset's asynchronous assertion into the core logic, scheme
       'other'
     - It passes the synchronizer's clear at once and forces the port
       handshakes low. Sign-off takes it on its reason and does not verify
       it.
   * - both
     - Coverage: five points left out at the cluster (the LANES = 4 hold
       branch, a defensive state-machine default, an unlisted register
       index, and two of a request still up after a core reset shorter than
       specified), and the first of them at the bank
     - None is reachable in the built configuration or within the
       interface's rules.
   * - cluster
     - Constraints: each clock crossing bounded to one core period with
       hold not checked, the core reset bounded to one core period and the
       fabric reset to one fabric period into the core clock, with removal
       not checked; ``test_mode`` held at 0 and ``scan_en`` at 0 in the
       functional mode
     - Every crossing is a synchronized level or a held bus, and the resets
       are asynchronous inputs. No multicycle or false path lies inside one
       clock.
   * - both
     - DRC markers in 16 rules that the kit's own blocks also break
     - Sign-off does not judge them, and counts them (207,637 at the
       cluster).

What was not run
----------------

* The DRC deck on every window. Sign-off draws a fifth of the windows; a
  second draw (``--seed 2``) on the final cluster layout found no judged
  marker. The other windows were not checked.
* An LVS with device extraction. The kit has no LVS deck, so sign-off
  traces the GDS's metal and vias to the cells' pins.
* Antenna checks. The kit has no antenna rules.
* Timing at SS and FF with real memory views. The memories have typical
  views only, and sign-off derates them.
* The LANES = 4 configuration of the sum engine, which neither level builds.
* Test pattern generation. The scan chains are checked by shifting only.
