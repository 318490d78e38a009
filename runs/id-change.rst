Identification register on the bases, first change runs
=======================================================

``make change`` and ``make change LANES=12`` ran in the working build at commit fd0b619's tree with
``CHANGE = id`` (flow/change.mk). The bases were rebuilt from design_base.json and design_lanes12_base.json, and
their synthesis came out byte for byte the base runs' netlists, so no later base stage ran again. The new RTL's
netlist holds the base's registers (flow/compare_registers.py: 1,823 in the top, none added or removed).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - LANES = 6
     - LANES = 12
   * - spare gates used
     - 75
     - 74
   * - connections moved, nets listed
     - 280, 165
     - 273, 168
   * - router markers at the end
     - 12 (3 shorts, 9 spacing)
     - 0
   * - nets whose wiring changed outside the list
     - 155
     - 3
   * - layers that differ
     - M2 to M6, V1 to V5
     - M2 to M6, V1 to V5

Both runs fail the change's own wiring comparison, so neither changed block was signed off. At six lanes the
router left 12 markers between weight generator nets near (73, 5) um, beside the field's eastern clusters by the
south edge, and rerouted 155 nets that the change does not touch. At twelve lanes it ended clean but rerouted 3
other nets, and both changed M6 and V5, which the trial held. The cause was not read before the session ended: the
changed nets' guides stop at M4 while the router kept the full range, and 165 nets routed at once through the
crowded south edge is a different load from the trial's seven.

Not done: the change's sign-off, its worst paths against the bases, the views of the changed blocks and the
release runs.
