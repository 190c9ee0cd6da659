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

The picture is the top after its ECO (run T21, on the current RTL and
flow), drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`:
partitions grey, SRAM macros dark, replay banks red, read ordering blue,
scheduler ports green. `runs/llr_channel_routed.png` shows one routed partition (run P11).

**The design is not signed off.** The partition is: run P15d, the partition
on the current flow, gives SIGNOFF PASS (setup +1.7 ps, hold +5.1 ps), as
P11, P12 and P13 did on the flow before it. The top has not yet been built
on the current flow from its floorplan. Runs T22 and T22b take the
detailed route of run T21 (the top on the RTL of commit `7908326` and the
views of P13) through the current ECO, which repairs shift-mode hold first
and times the routed extraction as sign-off does. Sign-off's timing, electrical and routing groups on T22 leave hold met at
every corner in both modes and the routing clean, with setup -279.0 ps on
30 scheduler inputs and slew up to 444.9 ps on 23 pins, at buffers of the
ECO's shift session whose new wires its functional session timed without
parasitics. T22b places those buffers at their endpoints; it was stopped in
its route's tail, at one marker after 45 passes, before sign-off (record
`top_eco`). Every miss is
listed in `signoff/pending` with its figure and cause. The release run was
rehearsed once (R0) and stopped; see section Release 1.0. RTL freeze is
declared from commit `0e78572`; the RTL changes kept since each name their
reason (specification, section Change control): the partitions' clock
behind the top's mux (`13defd8`), the two restart-state rules (`bcd1e81`),
the gated partition clock pins (`8c993d6`), the partitions' scan outputs
held low outside scan shift (`c874218`), and the scheduler port's clock gate
enables without late inputs (`7908326`).

## Targets and results

Figures come from the runs named. Run T22 is run T21's detailed route
through the ECO of commit `f6a5a27`, and its sign-off's parasitics,
corners, slack, electrical and routing groups (`signoff run
signoff/llr_top.toml --only ... -j 6`). Run P15d is the partition on the
flow of commit `49520e5`, with its full sign-off (`-j 4`). Run T21 is the
top on the RTL of commit `7908326`, the flow of commit `d76f244` and the
views of run P13, with its ECO; run T21s is sign-off's parasitics, corners,
slack, clocks, electrical and routing groups on it (`signoff run
signoff/llr_top.toml --only ... -j 12`), with size and placement in a run
of their own; the project's flat timing, Gray-bus and scan checks ran on
T21 with the checks of commits `ee5bf77` and `c2631fc`. Run T19f is the top
on the flow of commit `f042438`, routed without its ECO; its full sign-off
(`signoff run signoff/llr_top.toml -j 6`) is the top's last full one
(record `top_edge`). Run P12 is run P11 rebuilt from an empty build folder, with the
same sign-off figures. Run P11 is the partition on the RTL of commit
`bcd1e81` (the restart rules) and the flow of commit `b04391c`, ECO
included; its full sign-off (`signoff run signoff/llr_channel.toml -j 4
--record`, 38 min) is recorded in `runs/signoff.csv`. Run P10b is the same
partition before the ECO mended its last hold endpoints. Run T7 is the top
on the RTL of commit `13defd8`, the flow of commit `eb806f2` and the views
of run P8, routed without its ECO; its full sign-off took 1 h 55 min at 8
cores. Runs T10 to T13 are the top on the RTL and flow of their day,
through global route at most (runs, record `top_fishbone`). Runs T4 and P6
are the first full pass. Timing is at the slow corner with 5% OCV and the
specification's uncertainties. "Sign-off" means the `signoff` command's own
extraction and timing, and "flat timing" the project's own check across the
hierarchy.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, partition | met | +1.7 ps at SS (P11: +2.6 ps; P15, with the ECO's shift session: -30.1 ps on one input; P9: -43.8 ps on 25 paths from `errlog_address`) | P15d, sign-off |
| tx_clk setup, partition | met | met | P11, sign-off |
| Hold, partition | met | +5.1 ps, both modes (P11: +6.1 ps; P10b: -0.4 ps at FF on one scan input; P9: shift -58.9 ps at SS) | P15d, sign-off |
| core_clk insertion inside the partition | mean at most 280 ps, every register within 45 ps | mean 237.5 ps at SS; every flop within 30.7 ps of the mean but one lockup latch at 45.3 ps after it (P10a's extraction) | P10b sign-off, P10a |
| Clock pin slew at TT, partition | 60 ps | 28.0 ps at most | P11, sign-off |
| Slew, partition | 320 ps | passes | P11, sign-off |
| Routing, partition | no overflow, no violation | 0 overflow, 0 violations; lvs, routing and drc pass; the ECO's route from free pins took 7 passes | P15d, sign-off |
| Static IR drop, partition | 0.5% per rail | 0.30% | P11, sign-off |
| Power, partition | | 15.8 mW in the workload at TT | P11, sign-off |
| Gate-level simulation, partition | every run passes | 24 of 24 runs, synthesized and final netlists | P11, sign-off |
| Partition outline | at most 7,750 um2 | 7,611 um2 (59.3 by 128.3 um) | P11, sign-off |
| core_clk setup, top | met | -279.0 ps at SS on 30 `sched_tx_data` inputs, through hold buffers of the ECO's shift session that lie away from their loads and whose new wires its functional session timed without parasitics; every other endpoint met (T21s: -18.2 ps on 4, through hold cells taken as repeaters) | T22, sign-off |
| Hold, top | met | +5.6 ps at every corner in both modes (T21s: -2.0 ps at FF on 30, shift -14.8 ps at FF on 356) | T22, sign-off |
| Registers on port paths, top | within 44.4 ps of the mean | 41.1 ps at SS, 0 of 1,644 over, with every clock gate lifted (T19f: 48.6 ps on 121 of 1,643) | T21s, sign-off |
| Clock pin slew at TT, top | 60 ps | 40.0 ps at most (T7: 185.0 ps on 267 pins) | T21s, sign-off |
| Slew, top | 320 ps | 444.9 ps at SS on 23 pins, about half at the shift session's buffers and their loads, the rest cells of the read ordering and replay banks at 322 to 355 ps (T21s: 439.1 ps on 9) | T22, sign-off |
| Static IR drop, top | 2.5% per rail | 1.52% on VDD, 1.47% on VSS, fed at the 1,140 crossings of the chip's M8 straps with the M7 straps (T7: 6.17% and 7.92%) | T19f, sign-off |
| Power, top | | 396.0 mW in the workload at TT | T19n, sign-off |
| DRC, LVS, equivalence, gate-level simulation, top | pass | pass (DRC on 279 of 1,392 windows, as the command draws them); gate-level 24 of 24 runs | T19f, sign-off |
| Routing, top | no overflow, no violation | 0 overflow; the ECO's route from free pins reached no marker in 31 passes, with the partitions' pins guarded on M6, and sign-off's routing check passes (T21s: one 1 nm short at a partition pin) | T22, sign-off |
| core_clk skew and insertion, top pin to any flop | 100 ps, 600 ps | 186.9 ps and 540.1 ps at SS, 136.5 and 371.1 ps at FF, missed on skew (T15's placement estimate: 175.1 and 550.5 ps) | T21 with P13's partition, flat timing |
| rx_clk skew and insertion from the clock pin | 80 ps, 350 ps | 23.9 ps and 245.4 ps at most at SS, every lane of every partition (T15: 24.1 and 246.8 ps) | T21 with P13's partition, flat timing |
| Gray-bus delay and spread per crossing | 700 ps, 150 ps | 288 crossings, largest delay 403.7 ps, largest spread 102.2 ps, both at `u_channel_0/g_lane[2].u_lane/u_sync_read_pointer` at SS (commit `ee5bf77`'s check, which takes each crossing's own data arrival; T7 on P8 with the earlier check: 404.0 and 50.3 ps) | T21 on P13, `make check-gray-bus` |
| Replay turnaround | at most 11 core cycles | 7 cycles over 80 replays | `make check-turnaround` |
| Sustained line rate, every channel and direction | at least 127 Gb/s | 127.49 Gb/s | testbench `workload` |
| Partition cells | about 22,000 | 22,401 at `EB_DEPTH` 17 | sign-off size |
| Top cells of its own | 16,000 planned, 48,000 locked ceiling | 46,625 synthesized (T7: 44,855) | T19f, sign-off size |
| SLVT share | at most 25% per level | 1.9% top, 3.5% partition (P8: 4.4%) | T7, P9, `make check-slvt` |
| Partition starting utilization | 58% | 58.0% | P6, `make check-utilization` |
| Channels between partitions | at most 12 um | 11.07 um | T7, `make check-utilization` |
| Outline | about 2.5:1; die goal at most 134,000 um2 | 574.1 by 233.3 um, 2.46:1, 133,930 um2 | T21s, sign-off size and goals |
| M7 tracks left to the chip fabric | one third | 33.75% in 20 stripes, no shape of the block in them | T7, `make check-m7` |
| Scan chains shift | every chain, exact length | partition: 2 chains of 3,587 flops (P10b); top: 18 chains, 16 of 3,587 and 2 of 6,740 flops, on T21's and P13's final netlists (375 s) | `make check-scan-shift` |
| Control outputs after reset, four-state | none unknown | none, at both levels (RTL) | `make check-reset-x` |
| Lane skew absorbed at full rate | `EB_DEPTH` - 8 words | 9 words | testbench `skew` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29/30 and 19/20 (P11); top 28/30 and 19/20 (T19f, RTL of commit `7908326`) | signoff mutants |
| Coverage | 90% of lines and branches | partition 99.4% of lines, 98.8% of branches (P11); passes at the top; in CI | signoff coverage |
| Protocol models | no error, under five minutes each | no error in 115, 108 and 160 s, the copy without the restart timeout included | `make model` |

## Closed and open

Closed:

- The trial netlist: every unit at full size, placed on the designed
  floorplan at both levels, with the top's placed `core_clk` at -2.3 ps after
  the RTL timing fixes of commit `0e78572` (was -100.4 ps), and at -35.2 ps
  on 2 endpoints on the current flow (run T7), within the -44 ps of 5% of
  the period; the partition places at +19.0 ps (run P8).
- The flow from placement to GDS: clock trees, global and detailed routing, a
  timing ECO that keeps a clean route, extraction, streaming, and timing views
  per mode and corner, so the top's shift mode is timed through the
  partitions.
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

- The two restart-state rules that the link model asked for: a frame that
  shows the far end is up moves a side from restart to up, and a training
  word without the lock flag moves it to training (commit `bcd1e81`). The
  testbench run `restart` fails on the frozen RTL and passes on the new one,
  and the link model without its restart timeout reaches rest from every
  state.
- The partitions' clock pins: each partition's `core_clk` and `scan_clk`
  pins take the top's muxed clock through a matched pair of clock gates, so
  that each mode drives one of them (commit `8c993d6`); the pins sit side by
  side on the north edge and arrive within 2 ps of each other after the tree
  (T12). The partition's views are written per mode and the top's shift mode
  reads them through corners of its own; an early sign-off of the new netlist
  passes its constrained check in both modes.
- The partition's own `core_clk` tree (SLVT gates, muxes and trees, no
  padding): mean insertion 237.5 ps at SS (P9: about 330 ps), its `errlog`
  setup and shift-mode hold misses, and its ECO route, which routed clean in
  P10 and P10b.

- The partition's sign-off: run P11 gives SIGNOFF PASS, its ECO mending the
  hold endpoints that the repair left (P10b: -0.4 ps at FF).
- The top's global route: the scheduler pins four tracks apart and the
  scheduler strip from the macros' halo to the core's top edge took it from
  35 minutes and a stalled incremental route (T13) to 2 minutes with 3 extra
  passes and setup met by the flow's timing (T15); the partitions' scan
  outputs are held low in the functional mode (commit `c874218`), which
  removes T13's `scan_out[15]` miss, and the testbench checks it.
- The flat timing check reads the tool's clock latency report; it had read
  arrivals other than the clock's own edge into its tree figures.
- `make handoff` collects the views of both levels and checks them with
  `scripts/check_views.py`, which fails on its bad cases under
  `tests/cases/handoff/`; the top's LEF leaves the fabric's M7 stripes open.

- The top's grid keeps clear of the partitions' pin edges: M6 straps at a
  pitch that fits the partitions' height, each pair centred between the
  edges, and the core straps 1 um from both edges. The top's detailed route
  converges again, in 12 passes (T18) and 21 passes (T19), where T15 and
  T17 stalled at 654 and 404 violations at the edges (record `top_edge`).
- Shift hold at the top is repaired against the partitions' shift views
  (T17: 1,078 endpoints found, where the functional views showed 31); each
  constant input has a tie cell of its own, which removes the 0.49 ns slew
  that T15's sign-off read at the partitions' clock gate enables.
- The scheduler port's clock gates take no port input and no replay bank
  signal into their enables (commit `7908326`), after three runs missed
  setup there; the top's bench passes, and its mutants and coverage pass.
- The top's static drop: 1.52% and 1.47% at sign-off (T19f) on the grid of
  the record `top_grid`, with the feed points written again by
  `make power-sources`; its constrained check passes in both modes.
- The final stage ties the supply pins of cells marked dont_touch (the
  fishbone's buffers), which the grid check found on no net (T19n).
- The top's check of its levels passes (T19f, run alone after P12b): the
  partition signs off on the current RTL and the top reads that run.
- The top's ECO route converges: routed from free pins after the repair, it
  went from 23,609 to 2 violations (T21), where T19's stalled at 1,269
  beside its new cells (record `top_eco`). The ECO takes its setup, hold
  and slew repair into the database that sign-off reads.
- The scheduler port registers within 44.4 ps of the mean: 41.1 ps at SS
  (T21s; T19f: 48.6 ps on 121), since the tree stage estimates the wires
  again after lifting each clock gate and so lifts all 80.
- The top's outline is within its goal: 133,930 um2 against 134,000 um2,
  with the scheduler strip sized at 46% (T21s).
- The flow's timing agrees with sign-off's on the routed layouts: the ECO,
  the final report and the views read the extraction before the
  constraints, so that the port budgets count from the register that
  sign-off takes as the mean (T21's ECO had read +10.0 ps of hold where
  sign-off read -2.0 ps); the final report now reads its SPEF (T22: -279.0
  ps, as sign-off; P15: -30.1 ps, as sign-off).
- Hold at the top in both modes, after the ECO's shift session, which times
  the gated registers with `scan_en` free: +5.6 ps at every corner (T22;
  T21s: -2.0 ps at FF, shift -14.8 ps at FF).
- The 1 nm shorts at the partitions' M5 pins: M6 obstructions over each pin
  keep the vias off them, and T22's sign-off reads no routing violation.
- Hold buffers no longer serve as repeaters in slew and setup repair: T21's
  ECO put in 61 `HB1xp67` repeaters, two of them on the worst setup path,
  and T22's none (the 10 `HB1xp67` rebuffers of T21's global route stage,
  which T22 starts after, remain).
- The partition on the current flow signs off (P15d, SIGNOFF PASS), its ECO
  routed from free pins in 7 passes, where the incremental route of R0's
  partition stalled at 254 markers.
- The Gray-bus check measures each crossing by its own data arrival (it had
  failed on T21 with negative delays at the transmit FIFOs), and flat timing
  leaves the port paths to the top's sign-off (on T21 it had read 744 setup
  misses at the scheduler inputs against the mean of both levels'
  registers); both still fail on their bad cases.

Open (each with its figure in `signoff/pending`):

- The top after its ECO (T22, sign-off's timing, electrical and routing
  groups only): setup -279.0 ps at SS on 30 `sched_tx_data` inputs and slew
  up to 444.9 ps on 23 pins, at buffers of the ECO's shift session that
  its functional session timed without parasitics for their new wires;
  T22b, with those buffers at their endpoints, was stopped in its route
  before sign-off. About ten slew pins in the read ordering and replay banks
  (322 to 355 ps) were left by the ECO's slew repair in T21 and T22 alike and
  are not traced.
- The top's full sign-off has not been run since T19f, so the grid, drop,
  constrained, DRC, LVS, equivalence, gate-level and levels checks last
  passed there, and `runs/signoff.csv` still holds run T7's top figures,
  which the next full sign-off with `--record` renews.
- Runs at a pinned thread count do not always repeat: P14, the partition's
  flow from an empty folder beside T21, differs from P13 from detailed
  placement on (one instance mirrored differently), and R0's partition ECO
  differs from P15's on the same flow. The top's runs read P13.
- `core_clk` across the hierarchy (flat timing on T21 with P13's
  partition): skew 186.9 ps against 100 ps and insertion 540.1 ps against
  600 ps at SS. The top's column registers arrive before the partitions'
  registers, which the record `top_fishbone` takes apart. Between registers
  flat timing reads setup -18.2 ps on 2 endpoints at SS, the replay bank
  path of T21s, and hold met.
- The ring ports' budgets sit at the ideal `ring_clk` edge, since the top
  has no `ring_clk` register, so hold repair strung delay cells on
  `ring_rst_n`; flat timing with the port paths in read `ring_clk` setup
  +1.4 ps at SS on T21, where T15's global route had missed by 262.6 ps.
- The release run has not been made on the current flow, and the hand-off
  views (`make handoff`) have not been built from one (section Release
  1.0). Its rehearsal R0 took 1 h 23 min to the partition's views, 52 min
  of it in a stalled ECO route that the partition no longer runs, and 29 min
  from the top's synthesis through its tree; the top's ECO stage took 1 h 51
  min in T22 beside other runs; its route is now capped at 40 passes
  (record `run_time`).
- The top has 46,625 cells of its own against the 16,000 of the plan, below
  the locked ceiling of 48,000.

## Release 1.0

Not released: there is no `v1.0` tag, and the hand-off views have not been
built from a release run. The release rehearsal R0, `make -k -j3 signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit `f6a5a27`, started on
2026-12-23 at 04:09 UTC and was stopped at 06:03 in the top's global route,
after its partition had missed setup by 51.3 ps at sign-off through a
buffer of the ECO's shift session, the fault that runs T22 and P15 beside
it had shown (runs, records `top_eco` and `run_time`). The flow has changed
since, and the release run waits for a session that can hold it from start
to end.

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
