# Quassia-RSE

Quassia-RSE is the capability revocation sweep engine of a capability-enabled server
processor. After software frees heap memory and marks the freed 16-byte granules in a shadow
bitmap, the engine reads a programmed range of pages over two AXI4 512-bit ports, finds every
stored capability whose base lies in a freed granule, clears its tag and writes back only the
lines that changed. A 32-entry reservation table watches the coherence directory's snoops so
that a write-back never lands on a store made while the engine held the line.

The block is built in ASAP7 at 1.067 GHz (937 ps) as four mirrored lane partitions
(`rse_lane`, each with nine SRAM macros) at the corners of a top level (`rse_top`) whose central
spine holds the page streamer, the reservation table, the write-back queues and the registers.

<img src="doc/images/rse_top_routed.png" width="320" alt="rse_top routed: the spine's wiring between the four lanes, which stand at the corners">

The block is **not signed off**. The lane passes its whole sign-off (SIGNOFF PASS). The top's
whole sign-off ends SIGNOFF OPEN: every check passes but the static drop, where sign-off's
analysis hangs each lane's whole current on one node. That item is open as a fault of the
analysis (`tool:` in `signoff/pending`), and the project's own drop check, with the lanes'
current spread along their straps, passes.
Flat timing across both levels, the flat-netlist latency bench and the scan shift simulation
pass. What is open is listed under [Status](#status).

## Targets and results

Figures come from the runs named; each run has a record in `runs/`, and `runs/runs.csv` gives
the commit it ran at. The lane (rse_lane-12) and the top (rse_top-17) were rebuilt from a
clean checkout of the frozen RTL for these figures. SRAM figures rest on the kit's typical-only
macro views, so they are estimates.

| target (specification) | limit | lane (`rse_lane`) | top (`rse_top`) | flat (top with four lanes) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** (rse_lane-12) | OPEN: 27 checks pass, ir open under a `tool:` row (rse_top-17) | |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +21.0 ps (rse_lane-12) | +18.8 ps (rse_top-17) | +12.9 ps (flat-03) |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +6.0 ps at FF (rse_lane-12) | +4.0 ps at FF, shift (rse_top-17) | +2.6 ps at FF (flat-03) |
| shift mode, 10 ns | >= 0 | met (rse_lane-12) | met (rse_top-17) | +6,057 ps setup, +6.0 ps hold (flat-03) |
| port budgets (fabric 400 ps, snoop 500 ps, AXI4-Lite 800 ps) | met | partition budgets met (rse_lane-12) | met at every corner (rse_top-17) | met (flat-03) |
| SLVT share | <= 28% | 0% (flat-03 level figures) | 7.5% (flat-03 level figures) | |
| lane utilization at RTL freeze | 52% | 48.7% placed, 51.7% routed (rse_lane-11/12) | | |
| lane outline at 52%, from the frozen netlist | | 108.108 x 179.280 um (rtl-freeze) | die 308.216 x 370.200 um, 114,102 um2 (rtl-freeze) | |
| channel between lanes | <= 10 um | | 9.64 um (floorplan check) | |
| reserved M7 tracks | no top shape | | clear on the routed wires (rse_top-17) | |
| static IR drop | 0.8% lane, 1.7% top, 2.5% in all | 0.56% VDD, 0.46% VSS (rse_lane-12) | own check 0.59% VDD, 0.68% VSS (flat-03); sign-off's lumped-block analysis 2.08%, 1.97% (rse_top-17) | 1.15% VDD, 1.14% VSS (sum of the two levels) |
| throughput | >= 1.95 lines per cycle | | 1.984 (bench workload run) | |
| fabric read to write-back latency | <= 15 cycles | | 13 (bench latency run, RTL) | 11, 13, 11, 13 for lanes 0 to 3 (gate-03) |
| snoop to response latency | <= 6 cycles | | 3 (bench latency run, RTL) | 3 in every lane (gate-03) |
| scan chains | <= 1,000 flops, every chain shifts | 16 chains of 504 or 505 (gate-03) | 24 chains of 783 (gate-03) | 88 chains, 51,052 flops, all shift (gate-03) |
| cells (estimate) | 20,000 lane, 18,000 top | 28,895 synthesized, 36,895 placed (rse_lane-12) | 48,237 synthesized, 65,664 placed (rse_top-17) | |
| power, sustained workload | | 57.7 mW (rse_lane-12) | 248.1 mW with the lanes (rse_top-17) | |

## Status

RTL is frozen at commit b93b4f9 (`runs/rtl-freeze.rst`), with coverage of 100% of lines and
branches in the lane and 99.76% and 99.41% in the top, and coverage runs in CI. Both levels
are routed to GDS with their views, the top's GDS with the four lanes merged, and the bus plan
is in `doc/bus_plan.rst`.

Open (the drop and the sizes are also rows of `signoff/pending`):

- The top's static drop by sign-off's analysis is 2.08% on VDD and 1.97% on VSS against the
  top's 1.7% share. The analysis draws a hardened block's whole power (82 mA a lane) at one
  node near its centre, so the top's mesh must carry it into one point of each lane. In the
  layout each lane draws its current along all of its M5 straps, through a via stack at every
  crossing with the M8 bars. `make top-drop` (scripts/top_drop.tcl) analyses the same layout,
  supply points and power with each lane's current spread along its straps, and reads 0.59%
  and 0.68%. This own check stands in until the analysis can take a block's current as spread.
- Sign-off's design rule check runs on a sample of windows: 244 of the top's 1,216 and 46 of
  the lane's 228. Five draws at each level (the whole run and seeds 2 to 5) passed. The draws
  may overlap, so some windows may not have been checked.
- The lane and the top are larger than the specification's estimates (see the table). The
  lane's DECODERS is at its floor of 2; the storage that the plan requires takes most of it.
  The locked limits plan twice the estimates.
- With every line changed the engine sweeps only about 0.27 lines per cycle, because a full
  table turns beats into single-line re-reads. No target binds this case.
- The sustained rate of 1.95 depends on the fabric returning page bursts back to back; with
  beats of different IDs interleaved at random it fell to 1.87 in the bench.
- Global routing of the lane leaves about 1,300 tracks of overflow at its two bank-channel
  mouths; detailed routing closes with no violation.
- Hold margins are thin at the fast corner: +4.0 ps at the top alone (shift mode) and +2.6 ps
  flat (functional mode), both on the AXI4-Lite write data input `lite_wdata[5]`.
- The capability decode reads the stored fields as they are. A processor that stores
  capabilities XORed with the null capability's encoding would need that XOR undone first.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), integration notes, review table, protocol models, lane outline and budgets |
| `rtl/` | SystemVerilog, one module per file: `rse_top.sv` and the spine units in `rtl/top/`, `rse_lane.sv` and its units in `rtl/lane/`, wrappers in `rtl/common/` |
| `models/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench and reference model (twelve runs) |
| `tests/` | unit benches (lane, registers, top smoke test), the four-state reset check, the gate-level runs on the flat netlist (`tests/gate/`), bad-input cases for the project's own checks |
| `model/` | Murphi models of the replay protocol (`make model`, outside CI) |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | flow settings and hook scripts of each level, make includes `lane.mk`, `top.mk`, `flat.mk` (flat timing, level figures) and `bus.mk` (bus report) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, reserved M7 tracks, channels, reset four-state check, flat timing and clock arrivals, level figures, the top's drop with spread lane current, bus report) and the CI step runner |
| `signoff/` | sign-off configuration of each level, the locked limits (copied unchanged) and the pending list |
| `designs/` | design descriptions read by sign-off |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |

## Building and testing

The tools needed are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`,
OpenROAD, Verilator, Yosys, Python 3, and the team's synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. Build outputs go to `build/`, which may be a
link to a cache folder.

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks at both levels, the lane through
global placement with the floorplan check and an equivalence proof of the placed netlist
against the RTL, the early sign-off of both levels, the top's synthesis, the four-state reset
check, and a bad-input case of the floorplan check. Other targets:

| target | what it does |
|---|---|
| `make lane-place`, `make top-place` | a level through placement |
| `make lane-final`, `make top-final` | a level through clock tree, routing, GDS and (for the lane) its hand-off views |
| `make signoff` | both levels rebuilt to GDS, sign-off of the lane and then of the top, then the own checks (outside CI) |
| `make own-checks` | flat timing, clock arrivals and level figures (`flow/flat.mk`), the flat-netlist latency bench and scan shift simulation (`tests/gate.mk`), the top's drop with spread lane current, the bus report, and each of these refusing a bad input |
| `make model` | the Murphi models (installs the model checker) |
