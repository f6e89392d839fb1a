Timing scripts merged
=====================

The hand-off timing reports (``scripts/timing_reports.sh``), flat timing
(``scripts/flat_timing.sh``) and the integration tables
(``scripts/integration_tables.py``) each read their constraints through their own copy
of the same block: source the tool layer's message hook, read each SDC, and stop on a
line that marks a name matching nothing. Each also looked up the router command and
the hook folder in the tool layer on its own. Both now stand once, in
``scripts/lib/read_constraints.tcl`` and ``scripts/router_settings.sh``.

Reports before and after
------------------------

The three scripts were run with the merged code on the release 1.0 layouts, with their
outputs in a folder of their own, and compared with the reports of the release run:

=====================================  ==========================================
Output                                 Difference
=====================================  ==========================================
hand-off reports of ``borax_shard``,   none in the 18 ``.rpt`` files; in
6 sessions                             ``summary.txt`` only the wall-time column
hand-off reports of ``borax_cluster``  as for the shard
flat timing report                     only the time and memory columns
``integration_tables.rst``             none
=====================================  ==========================================

Flat timing with a functional constraint file that names a port that does not exist
(``set_false_path -from [get_ports no_such_port]``) failed in every session of that
mode, with "constraint matches nothing", as before the merge.

Stage stamps
------------

A stage's stamp hashed ``sha256sum`` lines, which hold each input's path, and the
build folder is part of most paths. A build in another folder (``BUILD=...``) therefore
redid every stage. The stamp now hashes each input's content only, in the order of the
list, with the tool versions, and a missing input stops the stage. The first build
after the change redid every stage once, since every stamp changed; the shard came out
with the same final DEF and Liberty views (same SHA-256) as release 1.0.
The merged GDS of that rebuild differed only in its time stamps, which the GDS writer
now leaves out, so a layout rebuilt from the same database gives the same file.
