Trial reconnection on the bases
===============================

Before the identification register depended on it, a change that only moves connections was tried on each base
(doc/design_review.rst, E2). The runs were ``make spare-trial``, ``make spare-trial LANES=12`` and the matching
``make spare-trial-signoff`` in the working build with the flow of commit 38f29f0 (flow/spare_map.py ``trial``,
flow/reconnect.tcl and that commit's flow/eco_route.tcl, the changed nets' guides up to M4, ``ECO_TOP_LAYER``), on
the finished bases of commit 37c2840.

The change
----------

Four spare gates of the field cluster nearest the AHB slave each take one input from an existing signal net of a
kind the identification register uses; their outputs stay open, so the function is unchanged (from each run's
map.log and connections.txt):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Input taken from
     - LANES = 6
     - LANES = 12
   * - a register's data input
     - spare_n13_nand2x1 A, ``_1952_`` (1.7 um)
     - spare_n18_nand2x1 A, ``_1952_`` (6.7 um)
   * - a register's output
     - spare_n16_nand2x1 A, ``_0058_`` (4.1 um)
     - spare_n21_nand2x1 A, ``_0058_`` (7.2 um)
   * - a buffered address input
     - spare_n13_xor2x1 A, ``net136`` (B moved onto the cluster's TIEHI net)
     - spare_n18_xor2x1 A, ``net136`` (same)
   * - a buffered direction input
     - spare_n13_invx1 A, ``net150``
     - spare_n18_invx1 A, ``net8640``

Each moves five pins and changes seven nets: the four signal nets and the spare clusters' tie nets that lost a pin.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - LANES = 6
     - LANES = 12
   * - detailed router markers at the end (drc.rpt)
     - 0
     - 0
   * - wire_compare: nets changed, outside the list
     - 7, 0
     - 7, 0
   * - wire_compare: instances added, removed, moved or resized
     - 0
     - 0
   * - signoff routing, DRC, LVS (``--only``)
     - pass, pass, pass (0 opens of 56,738 signal nets, 0 deck violations)
     - pass, pass, pass (0 opens of 67,569 signal nets, 0 deck violations)
   * - signoff frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 7
     - 0, 0, 0, 0; 7
   * - signoff frozen with M5 to M7 and V4 to V6 held
     - pass
     - fail: ``net136`` gained a VIA45 at (45.18, 2.556) um
   * - signoff frozen with M6, M7, V5 and V6 held
     - pass
     - pass

The frozen check at twelve lanes was run twice: once holding M5 to M7 and V4 to V6, which failed on one via of the
buffered address input, and again holding M6, M7, V5 and V6 (build/signoff/trial_lanes12_held). So the change holds
M6, M7, V5 and V6, and may use M5 and V4; those are the layers in both levels' ``[frozen]`` tables.

What the trial did not show: seven nets routed at once is a far smaller load than the identification register's
165 and 168, and the trial's router kept the full layer range with guides only bounding the changed nets. The first
change runs (id-change.rst) rerouted untouched nets and used M6, which led to the FIXED wiring and blocked layers of
the later change route.
