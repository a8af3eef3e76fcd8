Run eco-4: widened trunks took pin access away
==============================================

The fixes of eco-3 on the same start: ``repair_design`` on the nets of the moved cells only,
and the clock segments with the double spacing rule widened by the extra spacing on M2 and
above. The repair buffered 8 nets::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 15 buffers in 8 nets.
    repair of the moved nets: 15 cells added, 0 resized
    clock nets held: 891, shapes: 50923, widened for spacing: 1820

The widened shapes met base wires that had kept only the minimum spacing to them, so the
router began with more markers and ripped up more signal nets than in eco-3. In the sixth
pass it stopped::

    [INFO DRT-0199]   Number of violations = 3842.
    [INFO DRT-0199]   Number of violations = 2057.
    [INFO DRT-0199]   Number of violations = 2005.
    [INFO DRT-0199]   Number of violations = 587.
    [INFO DRT-0199]   Number of violations = 92.
    [ERROR DRT-1231] Pin u_return_xbar.slot_value_reg\[592\]/D does not have access point

A widened M2 or M3 segment covered the only access of a flop's data pin. The trunk nets run
almost wholly on M4 and M5 (787 µm and 2,031 µm of their 3,093 µm), so the widening is
limited to M4 and above in eco-5, which widens 996 shapes.
