====================
Second sign-off pass
====================

The layout of flow-second-pass (flow at commit adfbe61: detailed route to the
router's end, ECO rounds of flavour swaps, fill, GDS and views) was read by
one whole ``signoff run signoff/lammergeier_sfe.toml -j 10 --record``, which
wrote ``runs/signoff.csv``, and by ``make own-checks``.

An earlier whole run of the same route (run signoff-second-pass-extracted)
read a database that the ECO session had written after extracting
parasitics. It failed routing (6,425 corner-spacing markers on M2 to M6), DRC
(V1.M2.EN.2 20,813, M3.S.6 1,472, M2.S.6 230 in the sampled windows) and LVS
(12 wires of the database missing from the GDS), none of which the router had
left. With the swaps made on the unextracted database (commit adfbe61), all
three pass. Its slack, electrical and clock figures were the same as below.

Sign-off's own lines for what failed::

    FAIL  electrical   slew/func/SS: 188 pins over; worst u_eq_clock_mux.u_cell/A2 0.9796 ns (at most 0.32)
    FAIL  slack        hold/shift/SS: -0.012036 ns, scan_in[14] to u_pipeline.u_sync_ram5.write_data_held[69]/SI
                       hold/func/FF: -5.3e-05 ns, ...u_phi_delay.stage[0][32]/QN to ...u_resampler.history_kept[49]/SI
                       hold/shift/TT: -0.023636 ns, the same path from scan_in[14]
                       hold/shift/FF: -0.032805 ns, 71 of 29930 endpoints miss, by 0.165 ns in all
    FAIL  clocks       slew/func/TT: 75.466 ps (at most 60), u_symbol_buffer.east[3]/CLK; 5 of 14230 pins over

The other failures of the run were rows of ``signoff/pending`` that no longer
failed (setup, port buffers, LVS shorts, gate simulation, routing, DRC, goals
and record), which the command reports so that the list is kept true; those
rows were removed after the run.

Diagnosis:

- Setup now passes in func at SS (+1.6 ps) after 13 flavour swaps; the route
  alone missed by 24.5 ps on four core_clk endpoints.
- Shift hold fails on three scan_in paths, whose first flops are clocked 77 ps
  after the mean that the input delay counts from, and at FF on 65 paths from
  apb_clk staging registers into core_clk running registers. The flow's own
  extraction showed only the two worst scan_in paths after its shift round,
  so its shift view is about 30 ps kinder than sign-off's on the crossing
  paths. Both need hold buffers, which the ECO stage cannot yet route.
- The slew misses are on nets that are constant under scan_mode's case
  analysis, so the flow's repair skips them: the clock muxes' select
  (u_apb_clock_mux.select_n, 0.98 ns) and the scan_mode buffers' nets. scan_clk
  behind its new port buffer reaches 0.51 ns at the apb_clk mux. The tie-cell
  misses of the first pass are gone.
- Clock slew at TT fails on one eq_clk leaf whose five flops and dummy load lie
  far apart.

Passed: lock, design, bench (12 runs), coverage (lines 99.6%, branches
96.3%), mutants (26 of 30, 18 of 20 in control; the survivors are listed in the
README), gate simulation (24 runs on both netlists), size, structure,
equivalence, RTL match, crossings, placement, macros, grid, power (142.8 mW),
IR (2.45% on VDD, 2.19% on VSS), parasitics, corners, constraints, exceptions,
SDC, routing (no marker), DRC (no class beyond a stock block's in 100 of 496
windows) and LVS. Antenna, frozen, rebuilt, levels and faults are N/A.

Own checks on the same layout: TT hold func +8.2 ps, shift -23.4 ps (one
endpoint); core_clk skew 79.7 / 76.9 / 77.7 ps and insertion 353.7 / 283.0 /
247.8 ps at SS / TT / FF; eq_clk skew 32.5 / 29.5 / 28.2 ps and insertion
315.6 / 241.1 / 201.8 ps; core to eq mean 16.8 / 18.3 / 20.3 ps; hold cells
4.05% of standard-cell area; SLVT 7.44%; utilization 55.01%; scan shift
through all 16 chains and the four-state reset run pass. Each bad-input twin
failed as it must.

After the pending list was rewritten, ``signoff run --only
slack,electrical,clocks`` on the same layout reported each of the three as
open under its row, with no stale row.
