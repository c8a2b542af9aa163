==========
Run record
==========

The runs that decided something are listed in the following table, failed
ones too. Slacks are the worst at SS for setup and at FF for hold, in ps.
Each run names the commit whose committed files built its layout.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 9 8 9 9 8 15

   * - Run
     - Commit and command
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - place16
     - before da7aab4, ``make place LANES=16``
     - placement, ideal clocks
     - +32.7
     - 0
     - not timed
     - not routed
     - not run
     - 7,473
   * - full1
     - before da7aab4, ``signoff run``
     - whole sign-off
     - +31.5
     - 0
     - +8.8
     - 0
     - 0
     - 9,330
   * - place20
     - eb5eee1, ``make place``
     - placement, ideal clocks
     - +55.6
     - 0
     - not timed
     - not routed
     - not run
     - 8,178 (scan flops)
   * - full2
     - eb5eee1, ``make finish``, then ``signoff run --record``
     - whole sign-off
     - +56.7
     - 0
     - +7.4
     - 0
     - 0
     - 9,080
   * - full3
     - 7c87d07, ``make finish``, then ``signoff run --record``
     - whole sign-off
     - +37.7
     - 0
     - +6.7
     - 0
     - 0
     - 9,179
   * - c1
     - e1fb2c6, ``make finish`` in ``build/dawson_acq_c1``, then
       ``signoff run --only ir,electrical,slack``
     - IR, slew and timing of a layout with the new grid
     - +25.0
     - 0
     - +8.3
     - 0
     - not run
     - not recorded
   * - full4
     - ddb3b0e's flow, ``make finish``, then ``signoff run --record``
     - whole sign-off, SIGNOFF PASS
     - +41.0
     - 0
     - +3.3
     - 0
     - 0
     - 9,203
   * - eco1
     - 6af3698's flow, ``make eco``, then ``signoff run
       signoff/dawson_acq_eco.toml --record``
     - whole sign-off of the ECO, SIGNOFF PASS
     - +34.5
     - 0
     - +0.9
     - 0
     - 0
     - 9,229
   * - release1-frozen
     - 6af3698, ``make signoff`` from a clean checkout
     - whole sign-off of the frozen database, SIGNOFF PASS
     - +41.0
     - 0
     - +3.3
     - 0
     - 0
     - 9,203
   * - release1-eco
     - 6af3698, ``make signoff`` from a clean checkout
     - whole sign-off of the ECO database, SIGNOFF PASS
     - +34.5
     - 0
     - +0.9
     - 0
     - 0
     - 9,229
   * - v1.0-frozen
     - a7adc1a, ``make release`` from a clean checkout
     - release run of the frozen database, SIGNOFF PASS
     - +41.0
     - 0
     - +3.3
     - 0
     - 0
     - 9,203
   * - v1.0-eco
     - a7adc1a, ``make release`` from a clean checkout
     - release run of the ECO database, SIGNOFF PASS
     - +34.5
     - 0
     - +0.9
     - 0
     - 0
     - 9,229
   * - g11-trial
     - 458369e, ``make g11-place`` (release 1.0's RTL)
     - placement, ideal clocks
     - +33.3
     - 0
     - not timed
     - not routed
     - not run
     - 8,184 (scan flops)
   * - g11-aim
     - 458369e with synthesis aimed at 85% of the period, ``place``
     - placement, ideal clocks
     - -29.8
     - -32.5
     - not timed
     - not routed
     - not run
     - 8,232 (scan flops)
   * - g11-select
     - c6fdafc with a one-hot select in the code unit, ``place``
     - placement, ideal clocks
     - +35.7
     - 0
     - not timed
     - not routed
     - not run
     - 8,301 (scan flops)
   * - g11-prefix
     - c6fdafc, ``make g11-place``
     - placement, ideal clocks
     - +53.1
     - 0
     - not timed
     - not routed
     - not run
     - 8,251 (scan flops)
   * - g11-base
     - 458369e, ``make g11-route`` (release 1.0's RTL)
     - routing, flow extraction
     - +49.9
     - 0
     - +10.8
     - 0
     - 0 (router)
     - not recorded
   * - g11_try1
     - c6fdafc, ``make g11``, then ``signoff run
       signoff/dawson_acq_g11.toml``
     - whole sign-off, FAIL (hold, power, ir)
     - +32.2
     - 0
     - -0.7
     - 0
     - 0
     - 9,201
   * - g11_try2
     - 6b800c1, ``make g11``, then ``signoff run
       signoff/dawson_acq_g11.toml``
     - whole sign-off, FAIL (record only)
     - +31.7
     - 0
     - +7.3
     - 0
     - 0
     - 9,260
   * - g11-rec
     - 7d44b25, ``make signoff-g11`` from a clean checkout
     - whole sign-off of the 1.1 GHz grade, SIGNOFF PASS
     - +31.7
     - 0
     - +7.3
     - 0
     - 0
     - 9,260
   * - v1.1-g11
     - 3fc7ba7, ``make release-g11`` from a clean checkout
     - release run of the 1.1 GHz grade, SIGNOFF PASS
     - +31.7
     - 0
     - +7.3
     - 0
     - 0
     - 9,260
   * - rel11-frozen
     - 7537de7, ``make release`` from a clean checkout
     - release 1.1's run of the frozen database, SIGNOFF PASS
     - +41.0
     - 0
     - +3.3
     - 0
     - 0
     - 9,203
   * - rel11-eco
     - 7537de7, ``make release`` from a clean checkout
     - release 1.1's run of the ECO database, SIGNOFF PASS
     - +34.5
     - 0
     - +0.9
     - 0
     - 0
     - 9,229
   * - rel11-g11
     - 7537de7, ``make release`` from a clean checkout
     - release 1.1's run of the 1.1 GHz grade, SIGNOFF PASS
     - +31.7
     - 0
     - +7.3
     - 0
     - 0
     - 9,260
   * - l16-trial
     - d0e4830 without the guide, ``make l16-place``
     - placement of the 16-lane derivative, ideal clocks
     - +33.5
     - 0
     - not timed
     - not routed
     - not run
     - 7,450 (scan flops)
   * - l16-guide
     - d0e4830 with the guide and no second pass, ``make l16-place``
     - placement, ideal clocks
     - +45.7
     - 0
     - not timed
     - not routed
     - not run
     - 7,462 (scan flops)
   * - l16-guide2
     - d0e4830, ``make l16-place``
     - placement, ideal clocks
     - +23.7
     - 0
     - not timed
     - not routed
     - not run
     - 7,468 (scan flops)
   * - l16-h40
     - 5dd1118 with a 40 um guide box, placement only
     - placement, ideal clocks
     - +6.3
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
   * - l16-pass1
     - d0e4830, ``make signoff-l16`` without ``--record``
     - whole sign-off of the derivative, FAIL (views not committed, no
       record)
     - +37.9
     - 0
     - +11.7
     - 0
     - 0
     - 7,969
   * - l16-rec
     - 12f1ebf, ``make signoff-l16`` from a clean checkout
     - whole sign-off of the derivative, SIGNOFF PASS
     - +37.9
     - 0
     - +11.7
     - 0
     - 0
     - 7,969
   * - l16-hsm60
     - cb62c56 but a comment, with ``hold_setup_margin`` 60, ``make l16``
       (4 threads)
     - routed derivative, flow extraction
     - +34.2
     - 0
     - +12.0
     - 0
     - 0
     - not recorded
   * - l16-hsm
     - cb62c56 but a comment, ``make l16``
     - routed derivative, flow extraction
     - +77.0
     - 0
     - +12.0
     - 0
     - 0
     - 7,979
   * - l16-rec2
     - cb62c56, ``make signoff-l16`` from a clean checkout
     - whole sign-off of the derivative, SIGNOFF PASS
     - +85.7
     - 0
     - +11.7
     - 0
     - 0
     - 7,979
   * - rel12-frozen
     - a2a8c64, ``make release`` from a clean checkout
     - release 1.2's run of the frozen database, SIGNOFF PASS
     - +41.0
     - 0
     - +3.3
     - 0
     - 0
     - 9,203
   * - rel12-eco
     - a2a8c64, ``make release`` from a clean checkout
     - release 1.2's run of the ECO database, SIGNOFF PASS
     - +34.5
     - 0
     - +0.9
     - 0
     - 0
     - 9,229
   * - rel12-g11
     - a2a8c64, ``make release`` from a clean checkout
     - release 1.2's run of the 1.1 GHz grade, SIGNOFF PASS
     - +31.7
     - 0
     - +7.3
     - 0
     - 0
     - 9,260
   * - rel12-l16
     - a2a8c64, ``make release`` from a clean checkout
     - release 1.2's run of the 16-lane derivative, SIGNOFF PASS
     - +85.7
     - 0
     - +11.7
     - 0
     - 0
     - 7,979
   * - lp-trial
     - 4dd0fb7, ``make lp-place``
     - placement of the low-power revision, ideal clocks
     - +43.6
     - 0
     - not timed
     - not routed
     - not run
     - 8,591
   * - lp-cts1
     - 89732d2, ``make lp-finish``
     - routed low-power revision, stopped at two router violations
     - +51.9 (flow)
     - 0
     - +5.2 (flow)
     - 0
     - 2 (router)
     - not recorded
   * - lp-cts2
     - 89732d2 with the gate one level higher, ``make lp-finish``
     - clock trees of the low-power revision, stopped
     - +110.7 (flow)
     - 0
     - +1.0 (flow)
     - not routed
     - not run
     - not recorded
   * - lp-pass1
     - 06bdbbf, ``make lp-finish``, then ``signoff run`` with the views
       copied to ``views/lp/``
     - whole sign-off of the low-power revision, FAIL (no record)
     - +114.7
     - 0
     - +4.5
     - 0
     - 0
     - 9,309
   * - lp-hold15
     - 59168ef, ``make lp``, then ``signoff run --only slack``
     - routed low-power revision, sign-off's slack check
     - +114.3
     - 0
     - +11.1
     - 0
     - not run
     - 9,438
   * - lp-rec
     - 71b6ad8, ``make signoff-lp`` from a clean checkout
     - whole sign-off of the low-power revision, SIGNOFF PASS
     - +114.3
     - 0
     - +11.1
     - 0
     - 0
     - 9,438
   * - lp-coh1
     - 428a7e5, ``make lp-finish``, then ``signoff run --only
       slack,electrical``
     - routed low-power revision with the memory gates on near tree nets,
       sign-off's slack check; not taken
     - +81.1
     - 0
     - +10.1
     - 0
     - not run
     - not recorded
   * - lp-coh2
     - e29ccf5, ``make lp-finish``, then ``signoff run --only
       slack,electrical``
     - as lp-coh1, each memory pin within 20 ps before to 2 ps after its
       flops; not taken
     - +87.3
     - 0
     - +9.6
     - 0
     - not run
     - not recorded
   * - rel13-frozen
     - 96ee869, ``make release`` from a clean checkout
     - release 1.3's run of the frozen database, SIGNOFF PASS
     - +41.0
     - 0
     - +3.3
     - 0
     - 0
     - 9,203
   * - rel13-eco
     - 96ee869, ``make release`` from a clean checkout
     - release 1.3's run of the ECO database, SIGNOFF PASS
     - +34.5
     - 0
     - +0.9
     - 0
     - 0
     - 9,229
   * - rel13-g11
     - 96ee869, ``make release`` from a clean checkout
     - release 1.3's run of the 1.1 GHz grade, SIGNOFF PASS
     - +31.7
     - 0
     - +7.3
     - 0
     - 0
     - 9,260
   * - rel13-l16
     - 96ee869, ``make release`` from a clean checkout
     - release 1.3's run of the 16-lane derivative, SIGNOFF PASS
     - +85.7
     - 0
     - +11.7
     - 0
     - 0
     - 7,979
   * - rel13-lp
     - 96ee869, ``make release`` from a clean checkout
     - release 1.3's run of the low-power revision, SIGNOFF PASS
     - +114.3
     - 0
     - +11.1
     - 0
     - 0
     - 9,438
   * - lp-hold1
     - b23da95 with ``eco_hold_below`` 12.0, ``make lp``, then ``signoff
       run --only slack,electrical`` and ``--only power,size``
     - routed low-power revision with the routed hold repair by class of
       end, registers at 12.0 ps; 3,714 hold buffers, 36.973 mW; not taken
     - +116.5
     - 0
     - +10.1
     - 0
     - not run
     - 9,324
   * - lp-hold2
     - b23da95, ``make lp``, then ``signoff run --only slack,electrical``
     - as lp-hold1, registers at 12.8 ps; 3,913 hold buffers
     - +116.5
     - 0
     - +11.1
     - 0
     - not run
     - 9,339
   * - lp-rec2
     - b23da95, ``make signoff-lp`` from a clean checkout
     - whole sign-off of the low-power revision at lp-hold2's layout,
       SIGNOFF PASS; 36.975 mW
     - +116.5
     - 0
     - +11.1
     - 0
     - 0
     - 9,339
   * - rel14-frozen
     - 60dd247, ``make release`` from a clean checkout
     - release 1.4's run of the frozen database, SIGNOFF PASS
     - +41.0
     - 0
     - +3.3
     - 0
     - 0
     - 9,203
   * - rel14-eco
     - 60dd247, ``make release`` from a clean checkout
     - release 1.4's run of the ECO database, SIGNOFF PASS
     - +34.5
     - 0
     - +0.9
     - 0
     - 0
     - 9,229
   * - rel14-g11
     - 60dd247, ``make release`` from a clean checkout
     - release 1.4's run of the 1.1 GHz grade, SIGNOFF PASS
     - +31.7
     - 0
     - +7.3
     - 0
     - 0
     - 9,260
   * - rel14-l16
     - 60dd247, ``make release`` from a clean checkout
     - release 1.4's run of the 16-lane derivative, SIGNOFF PASS
     - +85.7
     - 0
     - +11.7
     - 0
     - 0
     - 7,979
   * - rel14-lp
     - 60dd247, ``make release`` from a clean checkout
     - release 1.4's run of the low-power revision (lp-rec2's layout), SIGNOFF PASS
     - +116.5
     - 0
     - +11.1
     - 0
     - 0
     - 9,339
   * - cap-frozen
     - d3e76ae, ``make signoff`` on a clean clone
     - frozen database of the mended RTL, SIGNOFF FAIL on ``rebuilt`` alone (views not yet committed; ``capture_reset.rst``)
     - +31.5
     - 0
     - +10.1
     - 0
     - 0
     - 9,155
   * - cap-eco
     - d3e76ae, ``make signoff`` on a clean clone
     - ECO database of the mended RTL, SIGNOFF FAIL on ``rebuilt`` alone
     - +15.8
     - 0
     - +8.9
     - 0
     - 0
     - 9,185
   * - cap-g11
     - f33a286, ``make signoff-g11`` on a clean clone
     - grade of the mended RTL, SIGNOFF PASS
     - +21.8
     - 0
     - +11.7
     - 0
     - 0
     - 9,290
   * - cap-l16
     - d3e76ae, ``make signoff-l16`` on a clean clone
     - derivative of the mended RTL, SIGNOFF FAIL on ``routing`` (router killed when memory ran out beside a second sign-off)
     - +39.7
     - 0
     - +11.8
     - 0
     - not judged
     - 8,136
   * - cap-l16b
     - f33a286, ``make signoff-l16`` on a clean clone, alone
     - derivative of the mended RTL, SIGNOFF PASS
     - +39.7
     - 0
     - +11.8
     - 0
     - 0
     - 8,136
   * - cap-lp
     - a10492b, ``make signoff-lp`` on a clean clone
     - revision of the mended RTL, SIGNOFF PASS
     - +31.6
     - 0
     - +12.9
     - 0
     - 0
     - 9,327
   * - rel15-frozen
     - f0dbdb9, ``make release`` on a clean clone
     - release 1.5's run of the frozen database (cap-frozen's layout), SIGNOFF PASS
     - +31.5
     - 0
     - +10.1
     - 0
     - 0
     - 9,155
   * - rel15-eco
     - f0dbdb9, ``make release`` on a clean clone
     - release 1.5's run of the ECO database (cap-eco's layout), SIGNOFF PASS
     - +15.8
     - 0
     - +8.9
     - 0
     - 0
     - 9,185
   * - rel15-g11
     - f0dbdb9, ``make release`` on a clean clone
     - release 1.5's run of the 1.1 GHz grade (cap-g11's layout), SIGNOFF PASS
     - +21.8
     - 0
     - +11.7
     - 0
     - 0
     - 9,290
   * - rel15-l16
     - f0dbdb9, ``make release`` on a clean clone
     - release 1.5's run of the 16-lane derivative (cap-l16b's layout), SIGNOFF PASS
     - +39.7
     - 0
     - +11.8
     - 0
     - 0
     - 8,136
   * - rel15-lp
     - f0dbdb9, ``make release`` on a clean clone
     - release 1.5's run of the low-power revision (cap-lp's layout), SIGNOFF PASS
     - +31.6
     - 0
     - +12.9
     - 0
     - 0
     - 9,327

The second draw (``draws.rst``) judged the layouts of release1 again with
``--only function`` and ``--only drc`` at other seeds, and the derivative's
further draws (``l16.rst``) judged l16-rec's; they made no new layout, so
they have no row here.

The records of the runs are these files:

* ``l16.rst`` and ``l16/``: the 16-lane derivative, from its placed trial
  to the record run l16-rec, with its layout, congestion and IR pictures
  and report excerpts; the sequencer's hold buffers and the change of the
  derivative's hold repairs (``l16/sequencer_hold.txt``), and the record
  run l16-rec2 with its excerpts and pictures (``l16/rec2/``); its surviving mutants and the check on variants of
  the bench's cases that catches them (``l16/case_variants.txt``), and
  further draws of mutants (seeds 2 and 3) and DRC windows (seeds 2 to 4)
  on the l16-rec layout (``l16/draws/``).
* ``lp.rst`` and ``lp/``: the low-power revision, from the power analysis
  of release 1.0 (``lp/power_release1.txt``, ``lp/memory_access.txt``) and
  its placed trial to its sign-off, with the memory clock pins' slew and
  arrival in each clock-tree run, the first pass's excerpts, pictures and
  power split (``lp/pass1/``) and the record run lp-rec's (``lp/rec/``);
  the analysis of COH1's clock, the hold buffers by class of end and the
  attempts lp-coh1 and lp-coh2 (``lp/coh/``), with the memory clock
  report's failing test; the hold repair by class of end, with the drops
  from the flow's extraction to the sign-off's, the route stage's repair,
  the dump's shortest paths and the attempts lp-hold1 and lp-hold2
  (``lp/hold/``), and the record run lp-rec2's excerpts and pictures
  (``lp/rec2/``).
* ``full1.rst``: the first whole sign-off run, and the gate-level failure
  that it found in the bench.
* ``full2.rst``: the sign-off run of the frozen RTL, with its two failing
  checks.
* ``full3.rst``: the sign-off run after the grid and reset-buffer fixes,
  with the items still open.
* ``banned_cells.rst``: the cells that the kit update bans, from 20.6% to
  6.6%.
* ``place/``: the placement picture, region densities, worst ten paths at
  SS and cell counts of place20.
* ``layout/``: the routed layout, a small copy of it and the global-route
  congestion map of the frozen database, from ``make pictures`` in run
  release1 (commit 6af3698); the supply nets and M8 and M9 are left out of
  the layout pictures.
* ``full2/`` and ``full3/``: the sign-off summary, the worst setup and hold
  path per mode and corner (``flow/scripts/path_excerpt.py``) and the static
  IR drop of each run.
* ``c1.rst`` and ``c1/ir.png``: the power grid for 3% of drop, with the
  drop by location.
* ``full4.rst`` and ``full4/``: the frozen database signed off, with its
  summary, worst paths, drop and layout pictures.
* ``eco1.rst`` and ``eco1/``: the kit update's ECO signed off, with the
  kit's changes, the swaps, the changed-cell count, the summary and the
  worst paths.
* ``release.rst`` and ``release/``: the release runs of release 1.4 (all
  five configurations, ``make release`` of commit 60dd247), of release 1.3 (all
  five configurations, ``make release`` of commit 96ee869), of release 1.2 (all
  four configurations, ``make release`` of commit a2a8c64), of release 1.1 (all
  three configurations, ``make release`` of commit 7537de7) and of release
  1.0 (``make release`` of commit a7adc1a), the grade's first release run
  (``make release-g11`` of commit 3fc7ba7) and ``make signoff`` from a
  clean checkout (release1), with the report excerpts and pictures.
* ``draws.rst`` and ``draws/``: a second draw of mutants (seeds 2 and 3)
  and of DRC windows (seeds 2 to 4 on the frozen layout, 2 on the ECO's),
  the survivors and the checks added for them, and the windows checked over
  all draws.
* ``ci.rst``: where continuous integration spends its time, before and
  after its steps ran side by side.
* ``g11.rst`` and ``g11/``: the 1.1 GHz grade, from the placed trial on
  release 1.0's RTL to its sign-off, with the worst path of each class at
  placement and on the final layout, the port margins, the summary, the
  worst paths, the drop and the layout pictures.
* ``signoff.csv``: the figures that the last runs with ``--record``
  recorded.

Files are named relative to the repository, or to ``build/`` for a run's
outputs. The first line of each signoff summary excerpt names its log
folder as ``build/signoff/NAME``, where the run printed the machine's path
of the same folder; ``eco1/kit_changes.txt`` names the installed platform
by ``$FLOW_HOME``. The own checks print their logs and reports relative to
the repository.
