==================================================================
U1: the two-lane bank after the four-lane RTL and flow
==================================================================

The four-lane bank shares the RTL and the stage scripts with the released two-lane bank.
Every RTL change for it sits behind ``LANES == 4``, and its flow reads the two-lane stage
scripts through ``flow/lanes4_stage.tcl`` with settings of its own. U1 shows that the
two-lane bank of release 1.1 (3842ded) is untouched at 1c907a7.

Netlist
-------

Synthesis of the two-lane bank at 1c907a7 gives the same netlist as release 1.1, byte for
byte. ``make netlist-check`` compares it with the sha256 committed in
``flow/release_1_1_netlist.sha256``::

  PASS build/lopburi_bank/1_synth.v is release 1.1's two-lane netlist, sha256 72fc8e445ee9e19612f8941218c29b9a57ca0cc69bb626d46417f5e6025b9ec2

Two first versions of the four-lane RTL changed it. A constant or undriven ``logic``
signal that the two-lane elaboration sees (a driver on a new output of the map control,
or a flag read in the buffer's allocation at both lane counts) made ABC map the whole
erasure map control differently, with 12,843 lines of the netlist changed. The new
outputs of ``lopburi_erasure_map`` (``entry_taken``, ``entry_freed``, ``mark_waiting``)
are therefore ``wire`` ports with no driver at LANES = 2, where the request unit does not
read them, and the firmware rewrite rule is a generate branch of its own. Yosys warns
about the three undriven wires in the two-lane synthesis log. Its netlist check reports
no problem, and the two-lane bench, coverage and mutants pass (CI).

Stages
------

A clone of release 1.1 was built through global placement in an empty folder (13 min 19 s
with 4 threads). The clone was then moved to 1c907a7 and ``make global`` run again in the
same folder. Only synthesis ran. It rewrote ``1_synth.v`` with the same content, so the
floorplan, grid, scan and global placement stages kept their databases and their hash
files, and only ``hash/synth.sha`` changed (it hashes the RTL files). ``make
power-sources`` on the same grid left ``signoff/lopburi_bank.power.toml`` unchanged.

The stages after global placement and the ECO's stages were not run in U1. Each hashes its
input database, which is the same as release 1.1's when the stage before it is, and a
list of scripts and settings. Between 3842ded and 1c907a7 none of those files changed:
``git diff --stat v1.1 HEAD`` over ``flow/settings.tcl``, ``late_settings.tcl``,
``route_settings.tcl``, every two-lane stage script, the ECO scripts and ``flow/eco.mk``,
``scripts/kit_update.py``, ``scripts/early_model.py``, ``scripts/liberty_supplies.py``
and ``constraints/`` prints nothing. The Makefile's two-lane recipes expand to the same
commands as before (``make -n`` of each two-lane stage, hash rule, view, kit update and
ECO target against the release Makefile). So ``make`` and ``make eco-signoff`` redo no
later stage of the two-lane bank, and its databases, views and sign-off of release 1.1
stand. Only ``make signoff`` and ``make ci`` gained the four-lane steps.

The shared scripts that changed are ones that no stage hashes:
``scripts/power_sources.tcl`` and ``scripts/ir_estimate.tcl`` take their bump-plan file
from the settings (the two-lane one by default, shown unchanged above), and
``scripts/check_floorplan.tcl`` takes its frozen outline from the settings (the two-lane
one by default).
