eco-a to eco-d and route-d: the ECO stage and the second routing run
===================================================================

The ECO stage (``flow/8_eco.tcl``) is meant to mend the last hold and setup
misses on the routed database, rerouting only what changed. Four attempts on
route-c's ``7_route.odb`` (``build/flow_eco``) stopped in the repair:

=======  ==========================================  ============================
Attempt  Parasitics for the repair                   Stop
=======  ==========================================  ============================
eco-a    extraction in the same session              EST-0104 inconsistent
                                                     parasitics state
eco-b    global route estimates                      RSZ-0074, no global route
                                                     for net ``_19953_``
eco-c    extraction of a separate session, read      EST-0104
         as SPEF, plus placement estimates
eco-d    placement estimates after                   RSZ-0074 for a new buffer's
         ``global_route -start_incremental``         net (``net12784``)
=======  ==========================================  ============================

signoff-1 also showed that extraction drops the detailed router's patches:
its database had been written after the stage's first extraction, which left
9,845 Min_Area markers. The stage now writes the database and the DEF first.
Until the repair runs, ``make final`` uses ``ECO_REPAIR=0`` and the final
database is the routed one.

route-d (``build/flow2``) rebuilt the chip from synthesis with the fixes of
signoff-1 (supply pins of the clock stage's cells, constraints from the pin
edge). Its detailed routing ended at 9,475 markers after 8 iterations with
251 antenna nets, but the stage then failed (``invalid command name
"ults/7_groute.odb"``) and wrote no database. The routing script had been
edited while the stage was running, and OpenROAD reads its script as it goes,
so the rest of the file was read at the wrong offset. Whether this run
carried the pad ring blockage is therefore not known, and none of its
figures stand. The fixes of signoff-1 are not yet seen in a routed database.
