Metal revisions
===============

A metal revision of the top changes the metal masks alone. It starts from the
routed database of its base and rewires spare cells that the base placed
among the logic (see the plan, section Spare cells). The lanes stay the base's.

Each revision has a folder here:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The revision's RTL change, against ``rtl/`` of the base. The RTL itself
       stays locked.
   * - ``bench.patch``
     - The testbench and whole-chip test changes: the revision's ID and
       IDCODE, and a bench phase that fails on the base and passes on the
       revision.
   * - ``logic.txt``
     - The change in register terms: each changed register input (or
       buffered output) is cleared or set by a conjunction of register values.

Make applies the patches to a copy under build/rev2/src and synthesizes the
copy; that netlist is what the sign-off command's equivalence check compares
the layout with. ``scripts/eco_logic.py plan`` then simulates the base's
routed netlist to find nets that carry each term, in either polarity or as two
nets together, and writes the gates of the patch. ``flow/top/metal_eco.tcl``
maps each gate onto the nearest free spare of its function, or of its
De Morgan form, within the spare reach, carries a distant net into reach
through a buffer spare, rewires in metal, and routes the touched nets again.
It stops if a spare is out of reach or a cell outside the spares changed its
pins (``make rev2-eco-selftest`` plants both). ``eco_logic.py compare`` then
simulates every register input and output of the result against the copy's
netlist.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make rev2-eco``
     - build/rev2/eco.odb, eco.def and eco.rpt (spares used, nets touched, wire
       added, slack through each used spare)
   * - ``make rev2-gds``
     - build/rev2/final.gds, with the base lanes
   * - ``signoff run signoff/eri_top_rev2.toml``
     - the revision's sign-off, with ``[frozen]`` against the base's routed top

``make signoff`` runs the base levels and then revision 2.
