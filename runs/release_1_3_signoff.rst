Release 1.3: whole sign-off
===========================

Two whole runs judged release 1.3, each from a clean checkout with an empty
``build/``, the specification's lock beside it and the default
``NUM_CORES=6``:

- the record run, ``make signoff SIGNOFF_FLAGS=--record`` on commit 8018ebd,
  from 06:01 to 07:59, which renewed ``runs/signoff.csv``;
- the release run, ``make signoff SIGNOFF_FLAGS=--release`` on commit
  4d59993, from 08:04 to 08:57 (53 minutes), with the sign-off command's release bars
  on both levels and the antenna check beside it.

Both rebuilt the same final DEFs (partition sha256 cad9f349..., as in
release 1.2, and top 0d65b7a7...), which equal the working layout t8 of the
top's closure runs. The commits between them add the testbench's SRAM fault
runs, the partition's port bench, the antenna check, the correction of the
scan lockups' crossing entry and the record itself; none changes the layout.

Record run
----------

.. code-block:: text

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top                FAIL  SIGNOFF FAIL eq_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.323 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

The top's crossings check failed on one entry:

.. code-block:: text

   FAIL  crossings    16 of 17 items passed, 91 s
           fail other/scan_lockup_*_*: u_feedline2.scan_in: matches no crossing that an earlier entry has not taken

The scan stitching by location now starts only partition 3's chains on a
``clk_rx`` lockup, and the entry named partitions 2 and 3. Commit caf9873
names any partition's scan inputs, and ``signoff run signoff/eq_top.toml
--only crossings`` on the record run's layout then passed (17 of 17). The
sign-off command wrote the record despite the failure; the partition's
figures are those of release 1.2.

The current density check lists 28 items at the top where release 1.2 had
32: with four-cut stacks the strip's Metal2 and Metal3 shapes are all via
enclosures, counted with their vias, and no Metal2 or Metal3 wire of the
grid is left to list.

Release run
-----------

.. code-block:: text

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-top                pass  SIGNOFF PASS eq_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 198.7 (Metal3), 0 within the margin, deck 31.2 min
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.323 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed
   sign-off passed

Both levels ran with the release bars, which compare the main figures with
the record (``record`` passed with 17 and 19 items) and check the lock
(``lock`` passed). At a release the sign-off command leaves out the kit's
extra DRC rules for a block of over 10,000 cells and the density check, and
counts no extra bench; the DRC of the top took 561 s here against 4,902 s in
the record run. The layout figures equal those of the record run.

Partition: setup +0.053 ns at the slow corner (typical +0.948, fast +1.349),
hold +0.304 / +0.173 / +0.086 ns, drop 0.047%, 36.54 mW, coverage 100% of
lines and branches, 29 of 30 and 18 of 20 mutants caught (22, 93 and 98
survive; 93 and 98 are caught by the partition's port bench, which a
release does not count), 12 bench runs and 24 of 24 gate-level items, DRC
and LVS clean.

Top: setup +0.112 ns at the slow corner in func and bist (typical +0.643,
fast +0.807), +1.404 ns in shift and capture, hold +0.251 / +0.140 /
+0.074 ns, drop VDD 0.750% (9.0 mV) and VSS 0.749%, 176.57 mW in all,
coverage 99.8% and 99.3%, 28 of 30 and 20 of 20 mutants caught, 12 bench
runs and 24 of 24 gate-level items, 14,755 logic cells (15,410 synthesized)
and 23,456 placed, DRC and LVS clean. The twelve bench runs of the release
run's build took 9.2 s at the top and 8.9 s at the partition, run again from
their command files after the run.

Flat timing, both netlists with the sign-off command's parasitics:

.. code-block:: text

   func     slow        0.051      0.000      0.261      0.000
   func     typ         0.489      0.000      0.150      0.000
   func     fast        0.697      0.000      0.079      0.000
   shift    slow        1.402      0.000      0.262      0.000
   bist     slow        0.051      0.000      0.261      0.000

``clk_core`` skew between connected registers 0.324 / 0.215 / 0.176 ns
(slow, typical, fast), the worst pair partition 3's read data into the
response FIFO; ``clk_rx`` 0.054 ns and ``tck`` 0.087 ns at the slow corner.
Current density at 1.25 times the workload: top VDD Metal1 17.8% and VSS
Metal1 17.2%, partition Metal1 at most 20.4%.

Antennas, the kit's deck in the form that credits only diodes, on each
level's GDS with the partition's layout in the top's:

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition, worst ratio
     - Top, worst ratio
     - Top, net
   * - Metal1
     - 47.4
     - 47.4
     - inside an SRAM
   * - Metal2
     - 128.9
     - 192.3
     - ``net6821``
   * - Metal3, Metal4
     - 188.9
     - 198.7
     - ``net854``
   * - Metal5 to TopMetal2
     - 195.7
     - 198.7
     - ``net854``
   * - Via3 to TopVia2
     - 1.6
     - 1.6
     - ``u_feedline2/g_tone[0].u_tone.mixer_i[10]``

No ratio reached the kit's limit of 200 (the check allows 220 in this form).
The closest net across the partition boundary is ``_00053_``, from a
partition 0 output to a top buffer, at 195.8. The decks took 12.1 and
31.2 minutes beside the sign-off command.
