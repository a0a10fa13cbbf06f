Closure of both levels after the builder change and the grid bridge
===================================================================

Runs of 2026-12-23 on working states between commit ``ba69848`` and
commit ``5ed2924``, which were not kept as commits: both levels laid
out again after the partition's views were taken from its final database
and the builder's schedule changed, each judged with
``signoff run ... --only slack,electrical``. Layouts at 10 to 12 threads.

Partition views from the final database
---------------------------------------

The top had been timed against partition views written before the repairs
on the extracted routes and before fill. With views from the final database
the partitions' scan outputs leave 0.1 to 0.7 ns later, and the top failed:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.31391 ns, u_part3/scan_out[3] to scan_out[19]
   fail setup/func/slow_1p08V_125C: -0.056008 ns, u_fitter.u_solver.step[1] to u_multiplier.op_a[22]
   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer13227/A 2.732 ns (at most 2.507)

Each scan output runs about 4 mm along the strip to the west pins. Setup
repair after the clock tree had taken out the repeaters that placement put on
these wires (at most 800 um apart) and driven each wire with two inverters
(``rebuffer13240``, an ``sg13g2_inv_2`` into 420 fF, then an ``sg13g2_inv_4``
into 604 fF).

Via resistance
--------------

The flow read the same layouts up to 0.84 ns better than the sign-off. On
the worst net, ``rebuffer4132`` to ``rebuffer4135`` in the fitter's
multiplier, both extractions give 0.57 pF, but 1,514 ohm in the flow and
5,384 ohm at sign-off. The sign-off's extraction counts 20 ohm a cut on Via1
to Via4 (22 on Cont, 4 on TopVia1, 2.2 on TopVia2), ten times the platform's
values, and this net passes about 80 vias.

Trials
------

=====  ===============================================================  ===========================================
Trial  Change                                                           Result
=====  ===============================================================  ===========================================
1      repair_design with the wire-length limit after setup repair at   top global route overflowed (1,295 tracks)
       placement, after the tree and on the global routes
2      the same on the global routes only                               routes; after the repair WNS -4.35 ns in the
                                                                        flow, reverted
3      setup repair after the tree takes out no buffer                  global route overflowed (4,577 tracks)
4      the repeater chains into ``scan_out[*]`` held (dont_touch)       routes; sign-off: slack -0.48 ns (fitter),
       during setup repair after the tree                               21 slew misses, scan_out -0.32 ns
5      4 and the sign-off's via resistance in every stage               global route overflowed (1,695 tracks)
6      5 with global routing allowed to leave congestion                detailed routing at 459 violations after 8
                                                                        passes, stopped
7      4 and the sign-off's via resistance in the extracted stages      partition -0.047 ns (SRAM address, one
       only (routing, repairs on the routes, views)                     endpoint); top +0.233 ns, hold +0.087 ns
8      7 with the partition's repairs on the routes aiming 0.45 ns      partition +0.074 ns, hold +0.091 ns
       above (0.3 before)
9      8 with the grid bridge under the VSS taps' stubs and the top's   top +0.158 ns, hold +0.076 ns, electrical
       slew margin of 55% on the routes                                 passes
=====  ===============================================================  ===========================================

Trial 9 is what ``5ed2924`` builds; run ``release-1.0``, a clean checkout
of that commit, gave the same figures at both levels. Placement and the tree keep the platform's via resistance,
because the sign-off's values there added repeaters that the strip could not
route (trial 5). The repairs on the extracted routes then see the real
resistance and mend what placement underestimated.

The partition's worst path after trial 7 ran from ``disp_data_q[17]`` into
the coordinate SRAM's address, with weak gates on long wires
(``sg13g2_a22oi_1`` into 72 fF, 0.96 ns slew). The flow read it 0.37 ns
better than the sign-off even with the same via resistance, since the
sign-off's slow corner carries 12% more capacitance than the flow's
extraction.

Not done
--------

The fitter still spreads along about 4 mm of the strip (see the floorplan
picture), so its control and multiplier nets are long. A compact fitter
region was tried before (run ``top-strip``) and did not legalize. The solver's
step decode, which drives the divider's and multiplier's operand muxes, is
still combinational from the step counter.
