===========================================================
Hand-off views for each corner and mode, and repeatable GDS
===========================================================

The hand-off of release 1.0 (run handoff_2) had three faults. Its constraint
files took their reference register at SS, so that an integrator who timed
FF with them counted the port budgets from another register than sign-off
does at FF. Its Liberty views covered func mode alone, so that chip timing of
scan shift had no view of either level. Its GDS files differed on every
rebuild in the dates that the stream writes. This run changed the hand-off
for all three and checked the result against sign-off.

It is a development build of the working tree that became commit
``8592b12``, built with ``make handoff`` from an empty build folder, with the
default thread counts (six in the slice, eight at the top). The sign-off
figures it was compared with come from ``signoff run signoff/era_slice.toml
--only timing`` and the same for ``era_top``, each with its own ``--out``, on
the same layouts. The views of the release are those of run release_1_1.

Changes
=======

* **Constraints for each mode and corner.** ``make handoff`` writes twelve
  files, ``constraints/LEVEL_MODE_CORNER.sdc`` for both levels, both modes and
  SS, TT and FF. Each is resolved in a session of its own with that corner's
  views, on the released netlist and parasitics, so that its reference
  register is the one nearest the mean clock arrival at that corner. The
  first lines name the level, mode, corner and reference pin. The four files
  without a corner are gone.
* **Parasitics as sign-off extracts them.** The released SPEF is now
  extracted from the final DEF with the kit's rules and each cut layer's via
  resistance from the kit's RC settings (``scripts/write_spef.tcl``), as
  sign-off extracts it. The slice's file equals sign-off's own extraction
  byte for byte except for the header's date, which the hand-off leaves empty.
* **Clock gates in every mode.** The kit's clock gates pass the clock only
  "when" the enable or test enable is high, and the timer then leaves every
  register behind a gate without a clock where case analysis holds the test
  enable at 1, as in shift mode. The hand-off's sessions read run-time copies
  of the kit's sequential views without that condition (40 arcs in each of
  the nine files), and the integration notes tell integrators to do the same.
* **Shift-mode views.** ``lib/era_slice_shift_slow.lib``,
  ``_shift_fast.lib``, ``lib/era_top_shift_slow.lib`` and
  ``_shift_fast.lib`` are written by the abstract script with ``MODE=shift``,
  one corner a session, the block's over the slices' shift-mode views of the
  same corner. Each session checks that the clock has the shift period.
* **Timing of the released views.** ``make handoff-timing`` times each
  level's released netlist, SPEF and views with each of its six constraint
  files, one session each, and compares the worst setup and hold slack with
  the sign-off report of the same level, mode and corner. The report must be
  of the layout in the build (the checksums of the inputs that it lists must
  hold). The tolerance is 0.1 ps. ``make signoff`` runs it last.
* **GDS without dates.** Each level's final GDS is written again by KLayout
  without the stream's dates (``scripts/write_gds.py``), which first compares
  the copy with the merged GDS shape by shape.

Tools
=====

The parasitics, the constraint files and their timing run in openroad rather
than the layout tool, which was seen to differ from sign-off in this run. The
layout tool's extraction of the slice gave hold 2.37 ps better at SS than
sign-off's extraction, timed the same way (33.34 against 30.97 ps). A
constraint file that the layout tool resolved named
``u_free_list.cell_free_map[220]`` as the SS reference, where sign-off names
``cell_free_map[24]``, and the slice's shift-mode setup slack at
``scan_out[0]`` came out 31.0 ps lower than sign-off's (5,915.8 against
5,946.8 ps, on sign-off's parasitics). OpenSTA's own ``sta`` on the netlist
named yet another register. In openroad every figure below equals sign-off's.

Result
======

``make handoff-timing``, against the sign-off timing of the same layouts, in
ps::

    Level      Mode   Corner     Setup  sign-off      Hold  sign-off
    era_slice  func   SS         25.87     25.87     30.97     30.97
    era_slice  func   TT        117.79    117.79     22.32     22.32
    era_slice  func   FF        160.06    160.07     13.56     13.55
    era_slice  shift  SS       5946.83   5946.83     30.97     30.97
    era_slice  shift  TT       6057.49   6057.49     22.32     22.32
    era_slice  shift  FF       6118.91   6118.91     13.56     13.55
    era_top    func   SS         50.04     50.04     39.62     39.62
    era_top    func   TT        165.35    165.35     26.90     26.90
    era_top    func   FF        230.76    230.76     13.90     13.90
    era_top    shift  SS       6159.01   6159.01     39.62     39.62
    era_top    shift  TT       6411.44   6411.44     26.90     26.90
    era_top    shift  FF       6547.37   6547.37     13.90     13.90
    handoff_compare: pass: 12 sessions give the sign-off figures within 0.1 ps

The twelve sessions took 82 s with six side by side.

The reference registers, as the files name them (the same in both modes):

=========  ==========================================================
Corner     era_slice / era_top
=========  ==========================================================
SS         ``u_free_list.cell_free_map[24]$_SDFF_PP1_/CLK`` /
           ``u_desc_intake.g_slice[0].g_priority[1].g_entry[1].entry[20]$_DFF_P_/CLK``
TT         ``u_context.s4_length_add[6]$_DFFE_PP_/CLK`` /
           ``u_egress_out.g_entry[0].stored[37]$_DFF_P_/CLK``
FF         ``u_ingress.assembly[3]$_DFFE_PP_/CLK`` /
           ``u_egress_out.g_entry[1].stored[176]$_DFF_P_/CLK``
=========  ==========================================================

The slice's three match the reference pins of sign-off's own effective
constraints at SS, TT and FF. The failing case of the review, timed: the SS
file of func mode, read at FF, gives the slice 161.23 ps of setup and
13.46 ps of hold and the block 228.09 and 13.90 ps, against sign-off's
160.07, 13.55, 230.76 and 13.90 ps at FF, so 1.2 ps and 2.7 ps of setup
were misstated.

Bad inputs
==========

``make handoff-timing-bad`` ran on this build and failed both bad inputs::

    handoff_timing: FAIL: build/handoff/constraints/era_slice_func_slow.sdc begins with '# era_slice constraints in func mode at SS (slow)', where '# era_slice constraints in func mode at FF (fast)' was expected
    handoff_compare: FAIL: era_slice func FF hold slack -6.44 ps, where sign-off gives 13.55 ps (-20.00 ps, tolerance 0.1 ps)
    handoff-timing-bad: pass: a file of another corner and a raised hold uncertainty both failed

``make handoff-bad`` still refuses a file of the wrong mode::

    write_mode_sdc: FAIL: clk has a period of 941.176025 ps in shift mode, where 10000.0 ps was expected

The GDS writer, given a missing input, stopped with an error and wrote
nothing. The shape-by-shape comparison itself was not seen to fail, because
no bad copy was made for it.

Views
=====

``make handoff`` now collects 34 files: the 22 of run handoff_2 less the four
constraint files without a corner, plus twelve constraint files and four
shift-mode views. The slice's GDS, written twice from the same merged GDS,
gave the same bytes both times (``b4e41f1e...``), and ``strmcmp`` found it
equal in content to the merged GDS. The LEF views kept the checksums of run
handoff_2. Which views repeat between two builds of one commit is recorded in
run release_1_1, which rebuilt them from a fresh clone.

Not checked
===========

The shift-mode views were not read back into a chip-level session, and their
arcs were not compared one by one with the func-mode views; they differ from
them in size (slice at FF 2,292,751 against 2,295,183 bytes). The hand-off's
views were not timed at the chip level with a real link layer or traffic
manager.
