Run route13: the build of release 1.3
=====================================

Run ``route13`` is one ``make signoff NUM_CORES=10`` of 7baa3b2 in a clean
clone with ``build/`` linked to a new, empty folder under /var/cache, under
``/usr/bin/time``, on a machine that had just been laid anew. It started at
16:26:38 and ended at 19:07:29, 2 h 41 min, with a peak resident set of
25,050,700 kB (23.9 GiB) and exit status 0. All 30 steps passed, none by
hand. Commit 7baa3b2 adds only records and documents to b1e9936, so this
is the build run that run ``route12`` of 6b4b443 was not. Beside it ran two one-thread
crossing checks on its placed and final databases (below) and a CI dry run
of ca50113 from 18:28 to 18:46.

Stages
------

Each stage ran, and its stamp is the hash of its inputs:

::

   synth      62f3f4183285ecf9   16:27
   floorplan  2d795ce67173522b   16:28
   place      1e61d430753484e8   16:35
   cts        eae47f20e5bd56fa   16:38
   route      8715bc02217e2ae3   16:57
   repair     439963cc12ffcfe2   17:25
   final      e092e733702adebf   17:28
   fix_synth  416b8ccde8ba22c6   17:29
   fix_base   45651328c940d935   17:39
   eco        895d38c8ab19fa72   18:02
   fix_eco    33505fbf850b5409   18:13

The three sign-off groups then ran side by side at five threads each: the
base group's steps ended at 18:05 and the ECO group's, the last, at 19:07.

Results
-------

Every figure equals run ``route12``'s, so the build repeats exactly at ten
threads, and the patched synthesis copied its netlist itself.

::

   SIGNOFF PASS fdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdm_fix: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdm_eco_fix: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``signoff run --record`` wrote ``runs/signoff.csv`` byte for byte as
``route12`` left it. From each ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fdm``
     - ``fdm_eco``
     - ``fdm_fix``
     - ``fdm_eco_fix``
   * - setup WNS at SS / TT (ps)
     - +5.4 / +101.5
     - +3.5 / +93.3
     - +5.4 / +101.4
     - +3.5 / +93.3
   * - hold WNS at SS / TT / FF, both modes (ps)
     - +14.6 / +7.9 / +3.3
     - +14.6 / +7.9 / +3.3
     - +14.6 / +7.9 / +3.3
     - +14.6 / +7.9 / +3.3
   * - ``core_clk`` mean latency / skew at SS (ps)
     - 304.7 / 36.9
     - 304.7 / 36.9
     - 304.8 / 36.7
     - 304.8 / 36.7
   * - clock-pin slew at TT, port-register skew (ps)
     - 49.0, 23.4
     - 49.0, 23.4
     - 49.0, 23.4
     - 49.0, 23.4
   * - ``power_mw`` / ``clock_power_mw``
     - 118.84 / 5.58
     - 120.53 / 5.68
     - 118.83 / 5.58
     - 120.53 / 5.68
   * - IR drop, worst rail
     - 1.91%
     - 1.95%
     - 1.91%
     - 1.95%
   * - wire (um), router markers, stock deck markers
     - 446,955, 0, 31,657
     - 446,954, 0, 31,660
     - 447,183, 0, 31,665
     - 447,182, 0, 31,668
   * - against the start: cells added / resized / moved, nets routed
     - 
     - 0 / 5 / 1, 12
     - 0 / 0 / 0, 29
     - 0 / 0 / 0, 29

The own checks on each database read as in ``route12``: the ECO round
added no cell and moved one by 0.05 um of 35,353 base cells (limits 1,060
and 1,767); each metal-only change routed its 29 nets with no marker on
them and left every other net's wires and every instance as at its start;
``make clock-compare`` found the 954 clock nets unchanged and the 8,308
clock-pin arrivals at SS within 0.513 ps of the start's in both fix
revisions; the scan shift passed through all 16 chains of each of the four
databases, and the SLVT share is 5.7% in each.

Crossing entry of the lane write pointers
-----------------------------------------

The last ``[[crossing]]`` entry of the four configurations named
``gen_lane*.u_lane_write.write_pointer``, which sign-off takes as every bit:
seven registers in each of eight lanes. Synthesis keeps one register for
bit 6 of the Gray pointer and bit 6 of the binary pointer, named
``gen_lane[L].u_lane_write.write_pointer[6]$_SDFFE_PP0P_`` in the synthesized
netlist, and ``write_pointer_gray`` has registers for bits 5 to 0 only. The
entry now names ``gen_lane*.u_lane_write.write_pointer[6]`` (ca50113). With
it, ``signoff run --only crossings`` at one job passed 12 of 12 items on
this run's placed database and on the final databases of ``fdm`` and
``fdm_fix``, and the entry matched exactly eight crossings, one from each
lane's bit-6 register into ``u_lane_read.gen_lane[L].u_pointer_sync.stage_1[6]``.
The release runs below checked all four final databases.

``crossing_probe.tcl`` feeds lane 0's first synchronizer stage of bit 5
from the QN of binary pointer bit 5 instead of the Gray bit, on a copy of
the placed database. On that copy the old entry passed (12 of 12), and the
new one failed with one unlisted crossing,
``gen_lane[0].u_lane_write.write_pointer[5]`` to
``u_lane_read.gen_lane[0].u_pointer_sync.stage_1[5]``. The probe ran on the
placed database only, not on a routed one.

Release runs
------------

Release commit f2313d0 adds this record, the rows of ``runs.rst``,
``runtime.rst`` and ``ci_runs.rst``, and the integration notes' clock tables
to main. In a clean clone of it with ``build/`` linked to a new folder
holding only this run's stamps, ``make fix_eco fix_base fix_synth eco
final`` printed "up to date" with the hashes above for all eleven stages.
With ``build/`` of that clone linked to this run's folder, ``signoff run
--release -j 4`` ran on the four configurations side by side from 19:11
to 19:40:

::

   SIGNOFF PASS fdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdm_fix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdm_eco_fix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Goals passed 7 of 7, 6 of 6, 8 of 8 and 5 of 5. The lock reads not
applicable because the clone lies outside the project's folder tree, where
the locked files are not found; ``signoff lock`` in the project's checkout
passed at ca50113. In each of the four, the crossing check passed 12 of 12
items, and the lane write-pointer entries matched 48 Gray-pointer crossings
and 8 bit-6 crossings.

Pictures
--------

``make pictures PICTURE_NAME=route13`` drew the final database of the base
at 19:10. Both pictures equal ``route12_layout.png`` and
``route12_congestion.png`` byte for byte, so they are not kept twice; the
README shows the layout under run ``route12``'s name.
