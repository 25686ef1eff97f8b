Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
came with a failing case, and the plan was changed for every one. The last
column names the test or run that covers it. Bench runs are named by their
plusarg in ``design.json``. A second reading of the plan against the
requirements, again without running anything, gave R13 to R16. Each held
for the plan as written. R13 and R15 changed the design or its
specification, and R14 and R16 were already handled by the design and
gained a directed test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With every AHB input registered, ``ahb_hreadyout`` in the first
       data-phase cycle cannot depend on the transfer. Resting high, a read
       completes at once with zero data and an unmapped write gets OKAY.
       Resting low, IDLE and BUSY get a wait state, which AHB-Lite forbids.
     - serious
     - The address-phase inputs decode straight into the registered
       ``ahb_hreadyout`` and ``ahb_hresp``.
     - Bench run ``test=ahb``: IDLE and BUSY with zero-wait OKAY,
       back-to-back reads and writes, unmapped, unaligned and narrow
       transfers with the two-cycle ERROR, and protocol checks on every
       transfer of every run.
   * - R2
     - A write in the first cycle after ``rst_fabric_n`` rises is lost while
       a reset synchronizer still holds the slave, yet completes with OKAY.
       A stale acknowledge after a fabric reset can complete the first
       transfer early.
     - serious
     - ``rst_fabric_n`` is released in step with ``clk_fabric`` and drives
       the fabric domain directly, with recovery and removal timed. The
       acknowledge synchronizer resets to busy.
     - Bench run ``test=fabric_reset``: fabric reset alone in mid-traffic,
       then a write in the first cycle after the reset rises, read back.
   * - R3
     - A core reset during a pending register write clears the register,
       but the fabric still holds its request, so the core performs the
       write again after the reset. A short reset pulse can be missed by the
       fabric entirely.
     - serious
     - The core ignores the request after its reset until it has seen it
       low. The core reset sets a fabric-side flag asynchronously, and the
       fabric ends the pending transfer with ERROR and drops its request
       before it clears the flag.
     - Bench run ``test=core_reset``: core reset alone in mid-traffic,
       including a pulse shorter than one core cycle during a pending write,
       then a read of that register in the first transfer after the core
       leaves reset.
   * - R4
     - If the held address and data registers of the crossing are reset, a
       fabric reset while the core samples the request writes zero or mixed
       data to an address that the master never named.
     - minor
     - The held address, write-data and read-data registers have no reset.
     - Bench run ``test=fabric_reset``, which checks that no register or
       table word other than the addressed one changes.
   * - R5
     - SRAM ``dout`` pins (27.56 fF limit) and clock pins faced channels of
       halo and soft blockage, so capture registers could not sit near them,
       and 256 read-data nets would carry 41 to 124 fF. Macros could lie
       flush with the core's edge, though every face carries pins.
     - serious
     - A band of rows within about 40 um of every ``dout`` face and clock
       pin, 10 um halos, no macro flush with the core's edge or another
       macro, soft blockages only where a channel has no pins.
     - The project's floorplan check in CI (keep-outs, rows at read faces),
       and the sign-off electrical check with no capacitance miss on any
       SRAM pin at the first full pass.
   * - R6
     - The first-cut outline left 1.006 mm2 after macros, halos and notch,
       so 0.38 mm2 of cells is 38%, not 45%.
     - minor
     - The outline is sized from the synthesized cell area at 45%. If the
       pins' row bands cannot fit, the floorplan is rearranged and the
       target stays.
     - Utilization from the project's floorplan check at the trial
       placement, recorded in ``runs/``.
   * - R7
     - The plan budgeted 0.45 ns of clock slew, but sign-off holds every
       clock pin to 150 ps at the typical corner. A clkbuf_16 driving
       0.25 pF passes at ss and fails at tt.
     - minor
     - The tree's last stage is sized for 150 ps at the typical corner, and
       0.45 ns stays as the SDC cap.
     - Clock tree report and the sign-off clocks check at the first full
       pass.
   * - R8
     - "16 chains balanced within a few flops" contradicts "one fabric
       chain", since the fabric domain has about 150 flops and the core
       chains about 270 each.
     - minor
     - The 15 core chains are balanced within a few flops, and the fabric
       chain is shorter.
     - The project's scan check in CI and the scan-shift simulation through
       every chain.
   * - R9
     - ``8'hFF`` reads as coordinate 127 or 255, so a window reaching a
       row's end keeps empty slots, and an empty slot can win the pairing
       with the found flag set.
     - minor
     - An empty slot lies outside every window.
     - Bench run ``test=clusters``, with windows that reach coordinates 127
       and 255 and rows with empty slots.
   * - R10
     - Calorimeter clusters were paired with a crossing only by an assumed
       phase, so a one-cycle offset pairs the second cluster with the next
       crossing's list, and no latency setting corrects it.
     - minor
     - The calorimeter clusters of crossing n arrive in that crossing's two
       cycles, the first with ``bx_start`` high, and ``interface.rst``
       states it.
     - Bench run ``test=latency``, which checks that both clusters of each
       crossing pair with that crossing's list at a list change.
   * - R11
     - Weights were used one cycle before the penalty, so a change at a
       crossing boundary scores one cluster with the old weights and the
       new penalty, a set that was never programmed.
     - minor
     - Each calorimeter cluster copies the weights and the penalty when it
       enters the lane and carries them down the pipeline.
     - Bench run ``test=config``, which changes weights and penalty under
       traffic while the model applies one configuration per cluster from
       the specified crossing.
   * - R12
     - Gating the output stage when it falls idle leaves ``cand_word``
       non-zero with ``cand_valid`` low, or repeats the candidate.
     - minor
     - Valid bits are never gated, and a stage's gate opens on valid in or
       valid out.
     - A bench check in every run that ``cand_word`` is zero whenever
       ``cand_valid`` is low, including after one isolated cluster.
   * - R13
     - A fabric reset shorter than a cycle (15 to 21 ns) meets a write whose
       request the core has already sampled. The core still takes the write
       and raises its acknowledge after the reset has ended. The next read
       samples the acknowledge low once and then high, and completes with
       OKAY and the held data of the old access.
     - serious
     - The fabric starts no request before the fifth edge after its reset
       ends, which is later than any stale acknowledge. The interrupted
       access is performed at most once and before any later one. No
       minimum reset length is required.
     - Bench run ``test=short_fabric_reset``: the case's timing, then the
       reset swept over a fabric period with several widths.
   * - R14
     - A crossing whose strip map is missing leaves its delay-line entry
       unwritten, so 256 crossings later the lanes pair new calorimeter
       clusters with old strip clusters.
     - serious
     - Already so in the design: every crossing writes all four SRAMs, and
       a plane without a valid map is written as empty slots. The rule is
       now stated in the specification.
     - Bench run ``test=missing_map``: both maps, then only the Y map,
       missing 256 crossings after a crossing with clusters.
   * - R15
     - A core reset that meets a table read or write inside the SRAM's
       set-up or hold window can overwrite a stored word, while the plan
       lets software keep the tables through the reset.
     - moderate
     - Tables are undefined after a core reset. The lane enables reset to 0
       and software reloads the tables before enabling a lane.
     - Bench run ``test=core_reset_tables``: enables read 0 and no
       candidate leaves until the tables are reloaded and the lanes
       enabled.
   * - R16
     - A short core reset (0 to 2 ns) lets the core accept a new write
       request before the fabric has seen the reset flag. The slave then
       answers ERROR, and the core performs the write anyway.
     - serious
     - Already so in the design: the core-down flag is also synchronized
       into the core domain, reset to the set state, and the core takes no
       request until it sees the flag clear.
     - Bench run ``test=short_core_reset``: the case's timing, then the
       reset swept against the write.

Floorplan review
----------------

The floorplan of r07 (candidate h) was read against the requirements and
the plan alone, with no other project file, before its first routed pass
(r08). The findings and what covers each are below. R17 to R22
are open, and their failing cases are the checks named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - The flow starts at 38% of the free area, where the requirement is
       45%, and the 1,801 tracks of overflow that justified it were
       measured before scan, repair and the trees.
     - serious
     - Open. The project check reports 38% against 45% and passes only
       while ``signoff/pending`` lists it. The overflow after the trees is
       measured in r08.
     - ``make check`` (item ``utilization/start``), r08 global route after
       the trees.
   * - R18
     - The notch shrank from 1.009 mm2 at the freeze outline to 0.821 mm2
       (1000.04 x 821.44 um), while the link receiver that fills it has a
       size that the chip fixes. Neither document gives that size.
     - serious
     - Open. The notch size has to come from the chip floorplan, and the
       outline must then be set from it.
     - The project check (item ``outline/notch``, 800 to 1,200 um a side)
       passes; the chip floorplan's own check on the LEF notch is not run.
   * - R19
     - Lane 0's list bits, candidate word and configuration traffic run
       400 to 1,400 um down through lane 1's column to the delay read
       channel's mouth and the south edge. The channel table counts none
       of it.
     - serious
     - Open.
     - r08 global route (overflow in the column at the mouth's height),
       setup at ss from the list registers and to ``cand0_*``.
   * - R20
     - The lower delay SRAMs keep R0, so their write faces look down into
       the 38 um south band, about 1,030 um from the finders, and these 92
       nets are in no channel.
     - serious
     - Open. The lower row can be mirrored so that its write faces look
       into the read channel, or the rows split by finder.
     - r08 global route (south band under the delay SRAMs), setup at ss
       from the finders to ``din0`` and ``addr0`` of the lower row.
   * - R21
     - About 60% of each channel's tracks in the plan's count are met1,
       which the capture flops and buffers also need for pin access, and
       the 50 um table channels leave 25 um per face where the bands keep
       30 um.
     - moderate
     - Open.
     - r08 global route after the trees (read and table channels).
   * - R22
     - The trunk's path from the south-edge root to lane 0's north-west
       flops (about 2.9 mm) and to the finders' band (about 2.1 mm) is not
       worked out, with met4 over the SRAMs taken by their supplies.
     - moderate
     - Open, with the designed tree.
     - ``make check-clock`` and ``make check-trunk``.
   * - R23
     - The row-1 finder has no place of its own: its pins are on the
       notch's west edge, beside lane 0's column, and only row 0's 131 bits
       are counted in the finders' band.
     - moderate
     - Open. r07's pictures show the row-1 finder at the top of lane 0's
       column.
     - r08 global route near the inner corner.
   * - R24
     - The IR limit of 3% is stated against 1.8 V, while the slow corner
       runs at 1.60 V, and the plan names no supply entry for the figure.
     - moderate
     - Open, with the real supply positions.
     - ``signoff`` ir, with ``power.sources`` set.
   * - R25
     - The placement blockage in the delay read channel is hard, so repair
       buffers for the nets along the channel cannot sit in its middle.
     - minor
     - As designed: the blockage is 20 um tall, with 40 um bands of rows
       at each read face.
     - ``signoff`` electrical on r08.


Clock entry review
------------------

Moving ``clk_core`` from the south edge's centre to the notch's south edge,
5.5 um from its inner corner, took the latest sink from 3.528 to 3.184 ns
at ss on placement parasitics (r09, trial a). Before it was adopted, the
plan with that change was read against the requirements alone, with no
other project file.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - A pin on the notch's edge faces only the notch, which the link
       receiver fills and the LEF abstract obstructs on every layer. The
       chip's tree cannot reach it except through a clock output of the
       receiver, which neither document defines, and the latency from
       the chip's clock point to the block's sinks would not fall, since
       the wire only moves outside the block.
     - serious
     - Not adopted: ``clk_core`` stays at the south edge's centre. The
       estimate at placement uses met3's resistance for the clock, and
       the routed stem runs on met4 and met5 at double width, so the
       insertion limit is judged on the routed database. On r09's the
       latest sink came at 3.975 ns. The tree was rebuilt since (4 x 4
       regions, compact taps, a buffer at the stem's end), and on r22's
       routed database the latest sink comes at 3.455 ns at ss with max RC,
       within the limit.
     - ``make check-clock`` on r22 (passes; failed on r09).
   * - R27
     - An H-tree over the L's bounding box puts the north-east quarter's
       node inside the notch, and its branch runs about 350 um into it.
     - moderate
     - As designed: a node only exists over regions that hold taps, and
       every new tree cell goes to the nearest bin of rows with room, so
       that node sits at the notch's edge and the notch stays empty. The
       branch's extra length shows in the arrivals' spread.
     - ``signoff`` clocks and ``make check-clock`` on r09.

Outline review at 30%
---------------------

The outline for 30% (r11), with the candidate pins at the foot of the logic
column, the SRAM faces snapped to the global-route grid and a placement
density of 0.55, was read against the requirements and the plan alone, with
no other project file. That reading recomputed the bounding box, the notch's
share, the utilization table, the lane column, the channels' track counts,
the port budgets and the farthest clock sink (2,980 um from the root on both
outlines) and found them consistent. Its findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R28
     - The lower delay SRAMs' write faces look down into the south band,
       about 956 um from the finders' band. Their 92 write nets must come
       down the lane column and then run east along the 38 um south band
       (140 tracks), which also carries the AHB-Lite pins (about 89
       nets), so the band needs about 181 tracks.
     - serious
     - Open. A south band of 55 um left 2,271 overflowing tracks after the
       trees, against 2,238 at 38 um (r11, trial sb55), so it was not
       taken. A 50 um gap between the delay SRAMs, for a direct path down,
       stopped in legalization, since the wider gap's rows hold taps under
       the gap's placement blockage (DPL-0033, trial g50).
     - The global route after the trees (r11); the next routed pass.
   * - R29
     - The tables' read channel is set to 50 um, but with one read face
       0.8 um above a gcell boundary and the other 0.8 um below one, the
       gap can only be 6.9 k - 1.6 um (46.7 or 53.6 um).
     - moderate
     - As built: the snapping makes both read channels 53.6 um, which the
       channel table now states.
     - The floorplan log of r11 (table edges at 456.20 and 509.80 um).
   * - R30
     - Lane 0's candidate register can lie 1.0 to 1.9 mm from its pins,
       and the 5.6 ns output delay leaves 6.5 ns, of which the clock
       takes up to 3.5 ns.
     - moderate
     - Not changed: the candidate outputs met their budget with 4.253 ns
       to spare at ss in r10, with the pins still under the tables and
       farther from lane 0 than now.
     - ``signoff`` port budgets; ``make port-report`` (r10).
   * - R31
     - The plan gives the block the whole 3% IR-drop limit, while the
       requirements share the limit out between the levels.
     - moderate
     - Not changed: the locked limit gives this level 3%. The integration
       notes give the block's own drop (0.071% in r10), so that the
       chip's budget can take the rest.
     - ``signoff`` ir (r10).
   * - R32
     - The east face of the east delay SRAMs has no band in the channel
       table.
     - minor
     - The band was there (30.5 um, the edge band) and is now in the
       table.
     - The project check (``channel/`` items).
   * - R33
     - A 398 um macro leaves face offsets that sum to 4.7 um, so 4.8 um of
       free gcell at both faces cannot be had.
     - minor
     - Not a fault: the delay SRAM is 397.5 um tall (57 x 6.9 + 4.2), and
       both faces get 4.8 um (bottom at 556.80, top at 954.30 um in r11).
     - The floorplan log of r11.
   * - R34
     - The area left for cells (1.182 mm2) does not follow from the L
       (3.289 mm2) less the macros with halos.
     - minor
     - The figure is the core's L (3.244 mm2, inside the margins) less
       the macros with halos, as the project check computes it. The table
       now gives the core.
     - The project check (``utilization/floorplan``).
   * - R35
     - The table stack of 703 x 923 um does not follow from the channel
       rule, which counts the halos inside the channel (903 um).
     - minor
     - Corrected to 903 um, and the height of the side-by-side
       arrangement recomputed (1,907 um before the finders get rows).
     - This document.
   * - R36
     - The die-area goal of 3.903 mm2 implies a notch of 1.009 mm2, not
       the present 0.821 mm2.
     - minor
     - Not a fault: the goal is r06's bounding box, whose notch was
       1000.04 x 1009.12 um.
     - r07 record.
   * - R37
     - The utilization table was measured at a density of 0.68, while the
       flow places at 0.55, so the claim that the overflow hardly falls
       below 30% is not shown at 0.55.
     - minor
     - The text now says so, with the one point run at 0.55 (2,238 at
       30%).
     - r11 record.
   * - R38
     - The channel table names one shared list register, while the delay
       line section gives each lane its own.
     - minor
     - The channel carries the capture registers' 128 bits to both lanes'
       list registers, which the table now says.
     - This document.
