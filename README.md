# Lebrija-LLR

Lebrija-LLR is the link-level retry layer between the memory schedulers of a
server processor and eight serial memory channels, built in ASAP7. Each
channel deskews eight lanes of 16-bit PHY words, each on its own recovered
clock, into 128-bit frames, checks their CRC-16, sequence and acknowledge
fields, and keeps every frame that it sends in a replay bank until the memory
module acknowledges it. On a NAK or a timeout it replays from the last
acknowledged frame, and it returns read data to the scheduler in issue order.
The block is one top level, `llr_top`, with 32 SRAMs, and eight copies of one
hardened channel partition, `llr_channel`.

![The block after routing: eight partitions in a row on the south edge, each
with its replay bank, response buffers and tag table in a column to the
north, and the scheduler strip along the north edge](runs/llr_top_routed.png)

The picture is the top after detailed routing (run T7), drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`: partitions grey,
SRAM macros dark, replay banks red, read ordering blue, scheduler ports
green. `runs/llr_channel_routed.png` shows one routed partition (run P9).

**The design is not signed off.** Both levels have been through a full pass
to GDS and the sign-off command, and every miss is listed in
`signoff/pending` with its figure and cause. RTL freeze is declared from
commit `0e78572`; the one RTL change kept since, the partitions' clock behind
the top's mux (commit `13defd8`), names its reason. A second, the partitions'
scan clock on the same net (commit `670eaa2`), was taken back (specification,
section Change control).

## Targets and results

Figures come from the runs named. Run P9 is the partition on the RTL of
commit `0e78572` and the flow of commit `d4a1729`, routed without its ECO
(whose route did not converge); its sign-off is recorded in
`runs/signoff.csv`. Run P8 is the partition on the flow of commit `2f8b231`,
whose views the top's run T7 reads. Run T7 is the top on the RTL of commit `13defd8`, the
flow of commit `eb806f2` and the views of P8, routed without its ECO; its
full sign-off (`signoff run signoff/llr_top.toml --record`, 1 h 55 min at 8
cores) is recorded in `runs/signoff.csv`. Runs T4 and P6 are the
first full pass (RTL `0e78572`, flow `e8e6fce`). Timing is at the slow corner with 5% OCV and the
specification's uncertainties. "Sign-off" means the `signoff` command's own
extraction and timing, and "flat timing" the project's own check across the
hierarchy.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, partition | met | -43.8 ps on 25 paths from the `errlog_address` inputs; 1 `rxq_data` output -9.9 ps (P8: -63.1 ps on 26 from `txq_valid`) | P9, sign-off |
| tx_clk setup, partition | met | met (P8: -5.1 ps on 4 `phy_tx_data` outputs) | P9, sign-off |
| Hold, partition | met | -4.7 ps at FF on 8 scan inputs; shift mode -58.9 ps at SS on 2 endpoints, -49.5 ps at FF on 112 (P8: met in the functional mode, shift -73.6 ps) | P9, sign-off |
| Clock pin slew at TT, partition | 60 ps | 30.5 ps at most on 7,206 pins (P8: 97.5 ps on 91) | P9, sign-off |
| Slew, partition | 320 ps | passes (P8: 332.6 ps on 3 pins) | P9, sign-off |
| Registers on port paths, partition | within 44.4 ps of the mean | 36.6 ps at SS, `core_clk` | P9, sign-off |
| Routing, partition | no overflow, no violation | 0 overflow, 0 violations; lvs, routing and drc pass | P9, sign-off |
| Static IR drop, partition | 1.5% per rail | 0.27% on VDD, 0.27% on VSS | P9, sign-off |
| Power, partition | | 15.2 mW in the workload at TT | P9, sign-off |
| Gate-level simulation, partition | every run passes | 22 of 22 runs, synthesized and final netlists | P9, sign-off |
| core_clk setup, top | met | -53.9 ps on 27 paths from `sched_tx_data`; `sched_rx_data` outputs -61.3 ps on 12 | T7, sign-off |
| Hold, top | met | -30.9 ps at SS on 189 endpoints, -63.9 ps at FF on 2,081; shift mode -378.8 ps at SS | T7, sign-off |
| Registers on port paths, top | within 44.4 ps of the mean | 65.8 ps at SS on 108 of 1,644 scheduler port registers | T7, sign-off |
| Clock pin slew at TT, top | 60 ps | 185.0 ps on 267 of 13,498 pins | T7, sign-off |
| Static IR drop, top | 1.5% per rail | 6.17% on VDD, 7.92% on VSS, at a tag table | T7, sign-off |
| Power, top | | 393.2 mW in the workload at TT, 350.9 mW of it in the SRAM views | T7, sign-off |
| DRC, LVS, equivalence, gate-level simulation, top | pass | pass (DRC on 267 of 1,334 windows, as the command draws them); gate-level 22 of 22 runs | T7, sign-off |
| Routing, top | no overflow, no violation | 0 overflow, 0 violations; routing passes sign-off | T7 |
| core_clk skew and insertion, top pin to any flop | 100 ps, 600 ps | 232.4 ps and 800.1 ps at SS, missed | T7, flat timing |
| rx_clk skew and insertion from the partition pin | 80 ps, 350 ps | 36.5 ps and 353.6 ps in lane 0 of each partition, missed by 3.6 ps | T7 on P8, flat timing |
| Gray-bus delay and spread per crossing | 700 ps, 150 ps | 288 crossings, largest delay 404.0 ps, largest spread 50.3 ps | T7 on P8, `make check-gray-bus` |
| Replay turnaround | at most 11 core cycles | 7 cycles over 80 replays | `make check-turnaround` |
| Sustained line rate, every channel and direction | at least 127 Gb/s | 127.49 Gb/s | testbench `workload` |
| Partition cells | about 22,000 | 22,401 at `EB_DEPTH` 17 | sign-off size |
| Top cells of its own | 16,000 planned, 48,000 locked ceiling | 45,041 (39,812 logic) | flow synthesis |
| SLVT share | at most 25% per level | 1.9% top, 3.5% partition (P8: 4.4%) | T7, P9, `make check-slvt` |
| Partition starting utilization | 58% | 58.0% | P6, `make check-utilization` |
| Channels between partitions | at most 12 um | 11.07 um | T7, `make check-utilization` |
| Outline | about 2.5:1 | 574.1 by 229.0 um, 2.51:1 | T4 |
| M7 tracks left to the chip fabric | one third | 33.75% in 20 stripes, no shape of the block in them | T7, `make check-m7` |
| Scan chains shift | every chain, exact length | partition: 2 chains of 3,587 flops (P8, P9); top: 18 chains, 16 of 3,587 and 2 of 6,740 flops (T7) | `make check-scan-shift` |
| Control outputs after reset, four-state | none unknown | none, at both levels (RTL) | `make check-reset-x` |
| Lane skew absorbed at full rate | `EB_DEPTH` - 8 words | 9 words | testbench `skew` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29/30 and 19/20; top 28/30 and 19/20 (bench of commit `48df9ba`) | signoff mutants |
| Coverage | 90% of lines and branches | partition 98.9% of lines, 97.8% of branches (P8); passes at the top; in CI | signoff coverage |
| Protocol models | no error, under five minutes each | no error in 127 and 164 s | `make model` |

## Closed and open

Closed:

- The trial netlist: every unit at full size, placed on the designed
  floorplan at both levels, with the top's placed `core_clk` at -2.3 ps after
  the RTL timing fixes of commit `0e78572` (was -100.4 ps), and at -35.2 ps
  on 2 endpoints on the current flow (run T7), within the -44 ps of 5% of
  the period; the partition places at +19.0 ps (run P8).
- The flow from placement to GDS: clock trees, global and detailed routing, a
  timing ECO that keeps a clean route, extraction, streaming, and timing views
  per corner that hold both modes' clocks, so the top's shift mode is timed
  through the partitions.
- Gate-level simulation: the bench now asserts `core_rst_n` with an edge
  before the first clock, so the reset synchronizers start from reset at gate
  level; every run passes on both partition netlists (P7).
- Port buffers at every switching port, hold repair at the slow and fast
  corners together and, in the partition, in shift mode; the partition's
  transmit budget counts from `tx_clk` at the pin, as the top times it.
- The project's own checks, each seen to fail on its bad input under
  `tests/cases/`: scan shift, four-state reset, replay turnaround, flat
  timing, Gray buses, SLVT share, utilization and channels, M7 reservation.
- Coverage in CI, and RTL freeze.
- Fences by loads: a new cell joins a fenced region only when its loads lie
  there, which cleared the partition's functional hold misses and its port
  registers' spread (P8). The partition's transmit outputs, now fenced with
  their registers, went from -86.1 to -5.1 ps at sign-off.
- A timing ECO whose detailed route leaves violations is routed again from
  the guides; the partition's ECO route converged (P8).
- The top routes with no overflow and no violation on the flow of commit
  `eb806f2`, and its scan chains shift on the final netlists (run T7).
- The partition's clock pin slew and signal slew (run P9): a buffer for each
  lane fence on a clock net whose registers lie in several fences, and a
  10% slew margin at global route; its `txq_valid` setup miss, by hold
  repaired in one session per corner.
- Every top port has a buffer of its own, the 2,080 that run straight to a
  partition pin too, in a strip of 16 rows under the partitions; the top
  still routes globally with no overflow, and sign-off's port buffer check
  passes (run T8, a trial, signed off on slack, electrical and layout
  groups; its detailed route stopped at 6 violations).
- Better tests for surviving mutants: five of ten survivors are now caught
  (a CONTROL read after a core reset on every partition, the link drop delay
  after a lane or transmit reset on every channel, restart frames lost on the
  line, a burst of NAKs during a replay, and a NAK against a frame offered at
  it). The five that stay are listed with their reasons in the design
  review's mutant section.

Open (each with its figure in `signoff/pending`):

- The partition (run P9) is open on slack alone: setup -43.8 ps on 25
  paths from the `errlog_address` inputs and -9.9 ps on one output, hold
  -4.7 ps at FF on 8 scan inputs, and shift mode hold -58.9 ps at SS on 2
  endpoints (-49.5 ps at FF on 112), from `u_ring`'s ring registers into a
  core register. Its ECO's route stayed at 344 violations, so P9 is the
  detailed route without the ECO (runs, record `top_signoff`).
- The top's full sign-off (run T7, the balanced tree, hold repaired at SS
  after the tree, the P8 views, no ECO) fails on two groups that were not
  yet listed, clocks and constrained, and is open on slack, electrical, IR
  drop and levels; 23 checks pass, DRC, LVS, equivalence, gate-level
  simulation, power, mutants and coverage among them. Setup -53.9 ps on 27
  scheduler inputs and -61.3 ps on 12 outputs; hold -30.9 ps at SS and
  -63.9 ps at FF; shift mode hold -378.8 ps, since the partitions take
  `scan_clk` straight from the port; scheduler port registers spread 65.8 ps
  from the mean; clock pin slew 185.0 ps at TT on 267 pins; signal slew
  423.8 ps on 86 pins; 2,080 ports that run straight to a partition pin
  count as unbuffered; the functional mode leaves the partitions'
  `scan_clk` pins without a clock and shift mode their `tx_clk` and
  `ring_clk` pins.
- The top's `core_clk` tree: its registers now lie within 60 ps of each
  other at SS (612.7 to 672.6 ps before the feed), but the mean insertion
  delay is about 730 ps against 600 ps. The planned fishbone is not built.
  Hold at FF is repaired at the top since run T8, in a session of its own
  before the SS one (T8: FF hold -28.6 ps on 667 endpoints, against
  -63.9 ps on 2,081 in T7), but the scheduler inputs, whose budget leaves
  a narrow window between hold and setup once the derates fall on 730 ps of
  insertion, miss hold at SS and setup together.
- The partitions' `scan_clk` pins at the top take the port's net, which
  nothing yet balances with the top's tree: shift hold -378.8 ps (T7). The
  trial that moved them onto the tree (T8) brought it to -55.9 ps but broke
  the partition's `scan_clk` limit in the functional mode, and was taken
  back; a feed on the port's own net, balanced in a shift-mode session,
  is the next step.
- The current flow at the top (commit `878675f`, with a buffer per SRAM
  clock) has reached global route only (run T9): -119.8 ps on 21 scheduler
  input paths and a partition's `scan_out` path to the west edge, no
  overflow. Its sign-off has not been run.
- The top's static drop (6.17% and 7.92% in run T7, limit 1.5%), at the tag
  tables, whose views draw 6.2 mW each through 9 vias to the core grid.
- No routed top has been through its timing ECO yet (T7 and T8 skipped
  it for time), and the partition's ECO route of P9 stayed at 344
  violations.
- The release run, `make -k signoff` from a clean checkout, has not been
  run. By the runs above, the partition took 2 h 40 min to its views at 4
  threads (P9, an hour of it in an ECO route that did not converge), the top
  about 3 h 15 min to GDS at 6 threads without its ECO (T8), and their
  sign-offs 22 min and 1 h 55 min.
- Two restart-state gaps that the link model found; the block recovers from
  both only through its 4096-cycle restart timeout (specification, section
  Protocol models).
- The top has 45,041 cells against the 16,000 of the plan, below the locked
  ceiling of 48,000.

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, testbench, mutants and coverage at both levels, the partition through global placement with its design and floorplan checks, and the early sign-off of both levels |
| `make bench` | lock, design and testbench at both levels |
| `make model` | the two Murphi protocol models (not in CI) |
| `make flow` | both levels from the RTL to GDS, and their views |
| `make handoff` | the hand-off views of both levels in `build/handoff` (integration notes, section Hand-off views) |
| `make -k -j3 signoff` | everything from a clean checkout to GDS, the sign-off command at both levels (the partition's beside the top's flow), then the project's own checks; it takes hours and runs outside CI |
| `make own-checks` | the project's own checks alone, on the final netlists and layouts |
| `make power-sources` | the top's supply feed points for the drop analysis, written to `signoff/llr_top.sources.toml` |

One level's stages run with `make -f flow/block.mk BLOCK=llr_channel STAGE`,
where STAGE is one of synth, floorplan, pdn, place_global, place_detail, cts,
route_global, route_detail, route_eco, final and views.

`build/` holds every result and may be a link to a cache folder. Each flow
stage is redone only when the content of one of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | the RTL and the project's models of the three SRAM macros |
| `tb/` | the reference model and the top-level testbench |
| `model/` | the Murphi models of the link messages and of the replay pipeline |
| `constraints/` | the SDC of each level and mode |
| `flow/` | the flow: settings per block, stage scripts, make rules |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
