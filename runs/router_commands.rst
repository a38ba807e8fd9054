router_commands: the layout scripts on OpenROAD's commands
=========================================================

Cause
-----

The layout scripts called commands and options of the router that OpenROAD does not have, which tied
``flow/`` to one router. A parse of every Tcl file in ``flow/``, ``scripts/`` and ``constraints/``
against the command list of the installed OpenROAD (26Q2) found 13 such commands and options in
27 calls:

- options: ``set_cts_config -leaf_gates``, ``clock_tree_synthesis -max_skew`` and ``-max_slew``,
  ``repair_timing -hold_missed_only``, ``repair_design -case_ports``, ``extract_parasitics
  -for_timing``, ``detailed_route -droute_time_limit`` and ``-check_only``;
- commands: ``repair_routed_timing``, ``set_net_routing``, ``report_failing_paths``,
  ``set_extraction_rules_file``, ``check_routability`` and ``check_wiring``.

Two more calls could not be read as commands at all: the SRAM tap tuning ran its parasitics
estimate from an expanded argument (``{*}$parasitics``). The makefile also matched three of the
router's and synthesis's log messages.

Change
------

- ``tools/router_procs.tcl`` holds one procedure for each of these commands and options. Each
  passes its arguments on unchanged. ``tools/tools.mk`` exports the file as ``ROUTER_PROCS``,
  ``flow/setup.tcl`` and ``scripts/check_clocks.tcl`` source it, and every stage stamp includes it.
  tools/README.rst (Commands beyond OpenROAD) lists each procedure, the step that it serves and
  what a flow on OpenROAD alone would do in its place.
- The SRAM tap tuning calls ``estimate_parasitics -placement`` itself, its only caller's argument.
- The log messages that the makefile looks for are variables of ``tools/tools.mk``, and the CI gate
  prints its own wiring count, which the makefile reads.
- ``make check-openroad-commands`` (``scripts/check_openroad_commands.py``) takes the command list
  from the installed OpenROAD at each run (``scripts/openroad_commands.tcl``), parses every command
  of the files, the bodies of control commands and command substitutions included, and fails on a
  command that is not OpenROAD's, on an option outside the command's usage, and on a command name
  that it can't read as a literal. Procedures of the stand-in file and of the sign-off command's SDC
  helper, which the constraints source, are accepted and listed. It runs in CI and in ``make
  signoff``.

Result
------

On commit a35ff52::

    PASS openroad commands: 2821 commands in 28 files, 22 of them stand-ins from tools/router_procs.tcl

``make selftest-openroad-commands`` runs the check on tests/cases/checks/openroad_commands_bad.tcl,
which holds an option and a command that OpenROAD lacks and a command from a variable::

    FAIL tests/cases/checks/openroad_commands_bad.tcl:3: set_cts_config has no option -leaf_gates in OpenROAD
    FAIL tests/cases/checks/openroad_commands_bad.tcl:5: command repair_routed_timing is not an OpenROAD command
    FAIL tests/cases/checks/openroad_commands_bad.tcl:8: method -placement is not a method of OpenROAD's database
    FAIL openroad commands: 3 of 7 commands in 1 files are not OpenROAD's

The layout is unchanged
-----------------------

``make gds gate`` ran at 24 engines with 8 threads, each from an empty build folder in a clean
worktree: once at commit 7268443, before the move, and once at commit a35ff52, after it.

=====================  ======================================================================
File                   Comparison
=====================  ======================================================================
routed DEF             the same file, byte for byte (MD5 9d3ff937b6c55b9e5cedbc98a103ad6c)
final netlist          the same file, byte for byte
GDS                    same length; of 11,984,664 records only the 181 library and structure
                       headers differ, which hold the time of writing
=====================  ======================================================================

The CI gate passed on the build after the move (``gate: 0 wiring faults``, ``gate: passed``).

What the check does not cover
-----------------------------

- Options of Tcl's own commands are not checked, and an OpenROAD procedure without a declared
  usage is checked against the options that its body, and the procedures that it calls, name.
- Methods of database objects (``$inst getMaster``) are checked by name against every method of
  OpenROAD's database, not against the object's own class.
- ``flow/gds.py`` runs in KLayout and is not a layout script of either router.
