Runs
====

One row for each run that decided something. Figures come from the run's own reports,
named in its record.

==== ============================ ========== ========= ========= ========= ======== ===== ============
run  stage reached                commit     WNS (ns)  TNS (ns)  hold (ns) overflow DRC   area
==== ============================ ========== ========= ========= ========= ======== ===== ============
01   synthesis, LANES 4 and 2     64b3e5f    n/a       n/a       n/a       n/a      n/a   38,683 and 30,199 logic cells
==== ============================ ========== ========= ========= ========= ======== ===== ============
