Run views-hold: early Liberty models for hold
=============================================

The release 1.0 timing models were optimistic for hold at the outputs by up to 19.9 ps at SS
and 11.9 ps at FF, and the integration notes gave the chip a hold margin for it. This run
wrote an early model beside each late one and checked both against the netlist and its SPEF
on the routed databases of release-1 (commit 3abc4cb), that is the base of signoff-4 and the
ECO revision of eco-6. The scripts are those of commit e0f0cce. ``tests/compare_builds.py
--digests runs/release-1.md5`` found the ten final files of both revisions equal to the
release before the run. No database was rebuilt.

Cause
-----

``write_timing_model`` writes each clock-to-output table from the late analysis only, in which
an output is reached by its slowest path on the latest clock. The early arrival at every output
is 4.4 to 20.9 ps sooner. On the netlist the output hold check uses the early arrival, while on
the model it gets the late one, so the model showed more hold slack at every output. The
release 1.0 notes named the smaller minimum pin capacitances of the libraries as a likely
cause. The early model does not depend on which part of the early analysis makes the
difference, because it takes over the early arrivals as they are. The check of release 1.0, run
again with the scripts of commit cac4fca before this change, gave the same figures as the
release::

    func SS output hold: -19.87 ps (dict_ready) to -8.21 ps (reg_rdata[15]), tolerance 22 ps
    func SS: output hold on the model is optimistic by up to 19.87 ps (dict_ready), hold margin 22 ps

Fix
---

``flow/views.tcl`` now writes, in the same session as each late model, an early model
(``dgu_ss_early.lib``, ``dgu_ff_early.lib``, ``dgu_shift_ss_early.lib`` and
``dgu_shift_ff_early.lib``). It is the late model with each clock-to-output table moved by the
early minus the late arrival at its port, and every other arc unchanged. A port that an input
reached would stop the script, because the move holds only for paths from registers, and none
did. The sessions printed::

    dgu_ss_early: clock-to-output of 570 outputs moved, by down to -20.92 ps
    dgu_ff_early: clock-to-output of 570 outputs moved, by down to -13.03 ps

and -19.84 ps and -11.47 ps on the ECO revision. The late models, LEF and SDC (nine files for
each revision) came out equal byte for byte to those of release-1 (``compare_builds.py
--digests``). ``flow/check_views.tcl`` reads the late model with ``read_liberty
-max`` and the early one with ``read_liberty -min``, and holds every class to 3 ps, where
output hold had 22 ps at SS and 14 ps at FF.

Commands, with the final files and views of release-1 copied into the build folder::

    make views NUM_THREADS=2 -o build/dgu/6_final.odb -o build/dgu/6_final.gds
    make eco-views NUM_THREADS=2 -o build/dgu-eco/6_final.odb -o build/dgu-eco/6_final.gds
    make check-views check-views-bad check-eco-views NUM_THREADS=2

The build folder held none of the earlier stages, so without ``-o`` make would have rebuilt
the base from synthesis. The views took 9.9 min for the base and 9.4 min for the ECO
revision, and the check about 6 min for each revision.

Results
-------

Largest output hold difference (netlist slack minus model slack, in ps) in the functional mode.
Shift mode gave the same figures. The late model's figures of this run were taken by offering
it as the early model (``CHECK_EARLY_MODEL``) to the model sessions of the check, on the netlist
tables that ``check-views`` had written, and these sessions fail.

======== ====== ================ =============== ================
Revision Corner Late, release 1  Late, this run  Early, this run
======== ====== ================ =============== ================
base     SS     −19.87           −19.87          +1.04
base     FF     −11.88           −11.88          +1.05
ECO      SS     −19.04           −19.04          +1.03
ECO      FF     −10.41           −10.41          +1.05
======== ====== ================ =============== ================

Every class of every mode, corner and revision passed within 3 ps. Output hold on the early
model lies between +0.14 and +1.05 ps, so it is slightly pessimistic everywhere. Setup and
input hold are unchanged from release 1.0. ``make check-views-bad`` rejected both bad cases::

    sel_valid: no setup slack in either session
    FAIL: func SS, failures 1
    func SS output hold: -19.87 ps (dict_ready) to -8.21 ps (reg_rdata[15]), tolerance 3 ps
    dict_ready: hold slack 175.85 on the netlist, 195.72 on the model
    FAIL: func SS, failures 570

Not checked
-----------

The early models were read only by OpenSTA. The check times them at the SDC's 5 fF load, and
their tables keep the load dependence of the late analysis at other loads. The digest list
``tests/compare_builds.txt`` and ``runs/release-1.md5`` do not hold the early models yet. No
sign-off run was made, since neither database changed.
