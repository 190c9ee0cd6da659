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
north, and the scheduler ports along the north edge](runs/llr_top_t32_routed.png)

The picture is the top of run T32 (the RTL of commit `0f8c2cc`, on the
partition of run P17), drawn by `scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`: partitions grey, SRAM macros dark, replay banks
red, read ordering blue, scheduler ports green. `runs/llr_channel_routed.png`
shows one routed partition (run P11).

**Both levels are signed off on the repaired RTL; the design is not
released.** The partition gives SIGNOFF PASS on the flow of commit
`6e3af1f` (its stages from the tree on ran again and wrote P17's databases
byte for byte; 28 passed, setup +10.3 ps at SS, hold +7.5 ps in both
modes), and its final stage and views on commit `ec4cf20` reproduce P17's
up to the dates in the SPEF and GDS and the order of the views' lines. The
top, run T32 (the flow of commit `615153f`; the later commits change
documents and records only), gives SIGNOFF PASS with 29 checks passed
(`signoff run signoff/llr_top.toml -j 8 --record`, record
`north_pins_and_slew`): setup +18.9 ps at SS, hold +7.9 ps at FF in both
modes, slew within 320 ps everywhere, the scheduler port registers within
22.9 ps of their mean against 44.4 ps, static drop 1.54%, no routing
marker, DRC, LVS, equivalence and gate-level simulation. What cleared
T30's misses: the routing fix closes M6 inside the partitions' north edges
while it routes (commit `7f9ffef`), the tree stage buffers `ring_clk`'s
port wire (`6e3af1f`), and a slew repair stage after the
threshold-voltage ECO splits nets whose far loads the wire takes over the
limit (`ec4cf20`). Not signed off by the sign-off command, and open: the
project's flat timing misses `core_clk` skew (193.5 ps against 100 ps), and
replay turnaround from the registered NAK misses 11 cycles for a NAK that
arrives during a replay (below). No release run has been made on the
repaired RTL; the last, R4 (record `release_r4`), was on the RTL before
it, and R2 (record `release_r2`) is the last release run whose top went
through sign-off.

RTL freeze is declared from commit `0e78572`; the RTL changes kept since
each name their reason (specification, section Change control): the
partitions' clock behind the top's mux (`13defd8`), the two restart-state
rules (`bcd1e81`), the gated partition clock pins (`8c993d6`), the
partitions' scan outputs held low outside scan shift (`41a7685`), the
scheduler port's clock gate enables without late inputs (`7908326`), the
lane deskew's two-word training rule (`14228fe`), the ring node's unserved
packets in a core reset (`0f8c2cc`) and the turnaround assertion's eight
cycles from the request (`1e3a00f`). Every miss is listed in
`signoff/pending` with its figure and cause. Replay turnaround counted from
the registered NAK misses the requirement for a NAK that arrives during a
replay (40 cycles against 11, `make check-turnaround`).

## Targets and results

Figures come from the runs named. Run T32 is the top on P17's views from
its grid stage on the flow of commit `615153f` (started on `e929189` and
taken up at the routing fix on `c3d73e8` and `615153f`), with the full
sign-off (`signoff run signoff/llr_top.toml -j 8 --record`, SIGNOFF PASS)
and the project's own checks on its final netlists and layouts; its
figures are in `runs/signoff.csv` (record `north_pins_and_slew`). Run T31 is the top on P17's views from
its grid stage, on the flow of commit `6e3af1f` to its ECO and of
`7f9ffef` from its routing fix, with the full sign-off (`signoff run
signoff/llr_top.toml -j 8 --record`), and T31b the slew repair stage of
commit `ec4cf20` on its layout (record `north_pins_and_slew`). Runs P17 and T30 are both levels on the
repaired RTL from an empty build folder, the partition from commit
`b0b2430` and the top from the flow of commit `aa6556a`, with the full
sign-off of both (`signoff run signoff/llr_channel.toml -j 4 --record`,
`signoff run signoff/llr_top.toml -j 8`) and the project's own checks on
their final netlists and layouts (record `repaired_layout`). Run R2 is the latest release run with a
sign-off of the top (R4, from commit `7d21d0f`, repeated the partition's
figures and was stopped before the top's sign-off): `make
-k -j3 signoff SIGNOFF_ARGS=--record` and `make handoff` from a clean
checkout of commit `600d72d`, with the full sign-off of both levels (`-j 4`
and `-j 12`, the top's run again alone on the same build) and the project's
own checks; its figures are in `runs/signoff.csv` (record `release_r2`).
Run P16b is the partition on the repaired RTL, the
flow of commit `6ff0ddc`, with its full sign-off (`signoff run
signoff/llr_channel.toml -j 4 --record`), whose figures replace R2's
partition rows in `runs/signoff.csv`; run T26 is the top on it, through
global route and a detailed route stopped at 3 markers (record
`rtl_repairs`), and run T27 the top on the floorplan of commit `cdef136`
(record `top_die_goal`). Run R1 is the release run before it, from commit `eafd151` (record
`release_r1`). Run T22 is run T21's detailed route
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
| core_clk setup, partition | met | +10.3 ps at SS on the repaired RTL (P16, before the threshold-voltage ECO: -33.4 ps on 3 from `errlog_address[21]`); R2: +1.7 ps (R1, R3, R4 and P15d: the same) | P16b, sign-off |
| tx_clk setup, partition | met | met | P11, sign-off |
| Hold, partition | met | +7.5 ps at FF, both modes (R2: +5.1 ps; P9: shift -58.9 ps at SS) | P16b, sign-off |
| core_clk insertion inside the partition | mean at most 280 ps, every register within 45 ps | mean 237.5 ps at SS; every flop within 30.7 ps of the mean but one lockup latch at 45.3 ps after it (P10a's extraction) | P10b sign-off, P10a |
| Clock pin slew at TT, partition | 60 ps | 28.0 ps at most | P11, sign-off |
| Slew, partition | 320 ps | passes | P11, sign-off |
| Routing, partition | no overflow, no violation | 0 overflow, 0 violations; lvs, routing and drc pass | R1, sign-off |
| Static IR drop, partition | 0.5% per rail | 0.30% | R1, sign-off |
| Power, partition | | 16.2 mW in the workload at TT (P11: 15.8 mW) | P16b, sign-off |
| Gate-level simulation, partition | every run passes | 24 of 24 runs, synthesized and final netlists | P16b, sign-off |
| Partition outline | at most 7,750 um2 | 7,738 um2 (59.832 by 129.33 um) on the repaired RTL (P11: 7,611 um2) | P16b, floorplan |
| core_clk setup, top | met | +18.9 ps at SS, `sched_rx_ready[4]` into `g_column[4].u_sched_port/rx_data_q[101]` (T31: +14.3 ps; T30: +16.7 ps; R2: -38.4 ps on 44 endpoints) | T32, sign-off |
| Hold, top | met | +7.9 ps at FF in both modes, into the scan input of `g_column[4].u_replay_bank/g_entry[1].data_q[43]` (T31: +6.9 ps; T30: +6.8 ps, shift +6.2 ps; R2: +7.4 ps) | T32, sign-off |
| Registers on port paths, top | within 44.4 ps of the mean | 22.9 ps at SS at most, 0 of 1,643 over (`g_column[0].u_replay_bank/bank_data_q[90]` at 380.0 ps, mean 402.9 ps); 20.1 ps at TT, 19.4 ps at FF (T31: 27.6 ps; R2: 50.2 ps at SS on 1) | T32, sign-off |
| Clock pin slew at TT, top | 60 ps | 39.0 ps at most (T31: 39.8 ps; T7: 185.0 ps on 267 pins) | T32, sign-off |
| Slew, top | 320 ps | no pin over in either mode: 285.9 ps at SS, 214.6 ps at TT, 220.8 ps at FF at most (T31: 336.6 ps at SS on the 19 far loads of `g_column[7].u_replay_bank/net4232`; T30: 352.6 ps at `ring_clk`'s root buffer) | T32, sign-off |
| Static IR drop, top | 2.5% per rail | 1.54% on VDD, 1.49% on VSS at most, fed at the 1,140 crossings of the chip's M8 straps with the M7 straps (T31's grid, core straps 2.0 um from the partitions' north edges: 5.20% and 4.76%; R2: 1.53% and 1.47%; T7: 6.17% and 7.92%) | T32, sign-off |
| Power, top | | 399.4 mW in the workload at TT (T31 and T30: 399.3 mW; R2: 397.1 mW) | T32, sign-off |
| DRC, LVS, equivalence, gate-level simulation, top | pass | DRC passes on the command's rules, on the layout with the partitions merged; LVS, equivalence and gate-level simulation (24 of 24 runs) pass | T32, sign-off |
| Routing, top | no overflow, no violation | 0 overflow, no marker, no open, no short, after the routing fix with M6 closed inside the partitions' north edges (T30: 4 M5 shorts at north-edge pins and 1 end-of-line keep-out) | T32, sign-off |
| core_clk skew and insertion, top pin to any flop | 100 ps, 600 ps | 193.5 ps and 524.4 ps at SS, 129.8 and 346.8 ps at FF, missed on skew; setup and hold between registers met at both corners in both modes, +11.2 ps setup at SS, +7.5 ps hold at FF (T30: 193.1 ps and 531.9 ps; R2: 184.1 ps and 536.2 ps) | T32, flat timing |
| rx_clk skew and insertion from the clock pin | 80 ps, 350 ps | 26.4 ps and 247.7 ps at most at SS, every lane of every partition (T30: 26.4 and 247.6 ps) | T32, flat timing |
| Gray-bus delay and spread per crossing | 700 ps, 150 ps | 288 crossings, largest delay 413.6 ps at `u_channel_0/g_lane[1].u_lane/u_sync_read_pointer`, largest spread 105.1 ps at `u_channel_0/g_lane[6].u_lane/u_sync_read_pointer`, both at SS; report in `runs/gray_bus_t32.txt` (T30 the same; R2: 408.4 and 105.3 ps) | T32, `make check-gray-bus` |
| Replay turnaround, from the NAK | at most 11 core cycles | missed: 40 cycles at most over 80 NAK replays, 23 of them over 11, all for NAKs recorded during a replay; 10 cycles for every NAK that found the replay logic idle | `make check-turnaround`, commit `1e3a00f` |
| Sustained line rate, every channel and direction | at least 127 Gb/s | 127.36 Gb/s (R2: 127.49 Gb/s) | P16b sign-off, testbench `workload` |
| Partition cells | about 22,000 | 22,934 synthesized at `EB_DEPTH` 17 (R2: 22,414) | P16b, sign-off size |
| Top cells of its own | 16,000 planned, 48,000 locked ceiling | 46,625 synthesized (T7: 44,855) | T32, sign-off size |
| SLVT share | at most 25% per level | 2.0% top, 7.7% partition | T32 and P17, `make check-slvt` |
| Partition starting utilization | 58% | 58.0% | P6, `make check-utilization` |
| Channels between partitions | at most 12 um | 10.584 um (starting utilization of the partition 57.92%; R2: 11.07 um) | T32, `make check-utilization` |
| Outline | about 2.5:1; die goal at most 134,000 um2 | 574.1 by 233.3 um, 2.46:1, 133,930 um2 at sign-off on the repaired partition (T26, before commit `cdef136`: 577.6 by 235.4 um, 135,986 um2, over the goal) | T32, sign-off goals |
| M7 tracks left to the chip fabric | one third | 33.75% in 20 stripes, no shape of the block in them | T32, `make check-m7` |
| Scan chains shift | every chain, exact length | partition: 2 chains of 3,623 flops (P16b); top: 18 chains of 3,623 and 6,740 flops, 7,252 cycles, on T32's and P17's final netlists (412 s) | T32, `make check-scan-shift` |
| Control outputs after reset, four-state | none unknown | none, at both levels (RTL of commit `6ff0ddc`) | `make check-reset-x` |
| Lane skew absorbed at full rate | `EB_DEPTH` - 8 words | 9 words; a skew of 13 after read data whose last word on the latest lane carries the training mark sets the skew error and keeps the link in training, with SKEW reading 13 | testbench `skew` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29/30 and 19/20; top 28/30 and 19/20 | R2, sign-off mutants |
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
  partition pin too, in a strip of 16 rows under the partitions (8 rows
  since commit `cdef136`, run T27, also with no overflow); the top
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
  outputs are held low in the functional mode (commit `41a7685`), which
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
  with the scheduler strip sized at 46% (T21s). On the larger partition of
  the repaired RTL it is 133,933 um2 with the margins of commit `cdef136`
  (T27's floorplan; T26: 135,986 um2); sign-off has not read it there.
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

- The release run within four and a half hours: R1's `make -k -j3
  signoff` took 4 h 29 min 48 s from a clean checkout, the partition's
  sign-off beside the top's flow and the top's sign-off beside the
  project's own checks (record `release_r1`).
- The top's routing in a release run: R2's ECO routed every net, with no
  marker, and its sign-off's routing, lvs and parasitics checks fail only on
  the pending rows that R1 had left (now removed); the project's flat
  timing and Gray-bus checks ran, and `make handoff` passed (record
  `release_r2`).
- The Gray-bus report from a release run: 288 crossings within 700 and
  150 ps, largest delay 408.4 ps and spread 105.3 ps (R2,
  `runs/gray_bus_r2.txt`).
- The lane deskew after read data: a lane counts as training only on two
  marked words in a row with successive counts (commit `14228fe`), and the
  testbench run `skew` retrains channel 0 at a skew of 13 with the marked
  word 0xBC72 last on lane 4; it failed on the RTL before the change (SKEW
  read 9 and the link came up) and passes now.
- Ring packets in a core reset: a packet whose header meets the ring side's
  copy of the core reset leaves the block unserved, with done clear and byte
  0 as it entered (commit `0f8c2cc`); the testbench run `core_reset` sends a
  write and reads in a core reset and a write in the first `ring_clk` cycle
  after the release, and failed before the change.
- The partition on the repaired RTL meets setup and hold at sign-off (P16b),
  after the threshold-voltage ECO, which the partition now runs too.

- Both levels on the repaired RTL from an empty build folder (runs P17 and
  T30, record `repaired_layout`): the partition repeats P16b's sign-off,
  SIGNOFF PASS, and the top is laid out, streamed and through sign-off,
  which it fails on routing markers and slew (below).
- Setup and hold at the top at sign-off, on the repaired RTL: +16.7 ps of
  setup at SS (`sched_rx_ready[2]` into column 2's scheduler port) and
  +6.8 ps of hold at FF, +6.2 ps in scan shift (T30; R2 missed setup by
  38.4 ps). The threshold-voltage ECO has now run through a top's sign-off.
- The scheduler ports no longer stall the top's route: without the strip's
  fence (commit `f3c1f51`), the detailed routes of T29 and T30 and T30's
  ECO route left no marker in the scheduler ports, where R1, R3, R4, T26
  and T27 had stalled (record `top_strip_fence`).
- The top's die within its goal on the repaired partition: 574.128 by
  233.280 um, 133,930 um2 at sign-off against 134,000 um2 (T30).
- The scheduler port registers within 44.4 ps of their mean at sign-off:
  23.3 ps at SS at most (T30; R2: 50.2 ps on one), after the ECO's buffer
  at the clock pin of the one register that lay more than 35 ps early
  (commit `23af35e`).

- Routing at the top's partition pins: the routing fix (commit `7f9ffef`)
  closes M6 in a band 1 um deep inside each partition's north edge while it
  routes, so that no pin's net comes in under the edge and drops to its pin
  through the partition's M5 obstruction. T31's sign-off reads no routing
  marker, nor does T32's, where T30 kept four M5 shorts there and an
  end-of-line keep-out at a register file pin (record
  `north_pins_and_slew`). A session that the router stops with DRT-1231
  lists the blocking net, and the stage starts again from the ECO's
  database with it (commit `615153f`; T32's second start). The ECO's V5 band
  (commit `aa6556a`, run T30) and T31's grid with the core straps 2.0 um
  from the north edges (commit `6e3af1f`) did not keep the router out; the
  band is off (its code stays in the ECO script, as run at `aa6556a`), and
  the grid is T30's again; the grid's M6 cut stays in
  `scripts/retired/top_grid_north_halo.tcl`, outside the build and CI, as
  run at `6e3af1f`.
- `ring_clk`'s port wire: the tree stage buffers the wire from each clock
  port to its tree's root (`repair_clock_nets`, commit `6e3af1f`), and
  T31's sign-off no longer finds `clkbuf_0_ring_clk/A` over the slew limit
  (T30: 352.6 ps at SS).
- The partition on the current flow: its stages from the tree on ran again
  on commit `6e3af1f` and wrote P17's databases byte for byte, and its
  sign-off gives SIGNOFF PASS (28 passed).
- Slew at the top: the slew repair stage after the threshold-voltage ECO
  (commit `ec4cf20`) splits a net with a pin over the limit and more than
  32 loads into groups behind a buffer each, and buffers the rest with
  `repair_design`; it cleared T31's 19 far loads of
  `g_column[7].u_replay_bank/net4232` (336.6 ps at SS, a slew set by the
  wire, which `repair_design` had not mended since it judges a net by its
  driver's slew). T32's sign-off finds no pin over 320 ps (285.9 ps at SS
  at most).
- The top's sign-off on the repaired RTL: run T32 gives SIGNOFF PASS, 29
  checks passed, with the static drop at 1.54% on T30's grid (T31's grid
  had read 5.20%) (record `north_pins_and_slew`).

Open (each with its figure in `signoff/pending`):

- Replay turnaround from the registered NAK: 10 cycles, or 11 when the
  framer sends its own NAK, for a NAK that finds the replay logic idle, but
  up to 40 for a NAK that arrives while a replay is armed, requested or in
  progress, which waits for that replay to pass the framer (`make
  check-turnaround`, 23 of 80 NAK replays over 11). The assertion in
  `tx_framer` cannot see the checker, so it holds the part from the request
  to eight cycles, and the count from the NAK is made by the check's
  monitor.
- The testbench's twelve runs take about 40 s together on a loaded
  machine, at the limit that the sign-off command notes.
- Runs at a pinned thread count do not always repeat: P14, the partition's
  flow from an empty folder beside T21, differs from P13 from detailed
  placement on (one instance mirrored differently), and R0's partition ECO
  differs from P15's on the same flow. The top's runs before R1 read P13.
  R1's partition repeated P15d's sign-off figures exactly.
- `core_clk` across the hierarchy (flat timing on T32): skew 193.5 ps
  against 100 ps at SS (129.8 ps at FF), insertion 524.4 ps within 600 ps
  (T30: 193.1 ps; R2: 184.1 ps and 536.2 ps); setup and hold between
  registers are met at both corners in both modes, +11.2 ps of setup at SS
  and +7.5 ps of hold at FF. The top's column registers arrive before the partitions' registers, which
  the record `top_fishbone` takes apart; on R1's tree at CTS, read in a
  session of its own by the falling edge, the column registers lie at about
  440 to 505 ps and the partitions' core registers at about 530 to 580 ps
  at SS (record `release_r1`); on R3's, by the flow's placement estimate,
  at 407 to 489 ps and about 500 to 565 ps, each level spread over 70 to
  80 ps, so the gap between the levels is most of the skew (record
  `release_r3`).
- The ring ports' budgets sit at the ideal `ring_clk` edge, since the top
  has no `ring_clk` register, so hold repair strung delay cells on
  `ring_rst_n`; flat timing with the port paths in read `ring_clk` setup
  +1.4 ps at SS on T21, where T15's global route had missed by 262.6 ps.
- The release run's time: R4 ran alone and reached the top's GDS after
  5 h 18 min, 2 h 58 min of it in the ECO, whose two cleanups took about
  55 minutes, so the current flow does not fit four and a half hours. R2 shared
  the machine with experiments, and its top's sign-off was stopped by the
  memory limit and run again alone; R3 ran alone but its top's detailed
  route ran 3 h 53 min with the split of large nets and was stopped.
  R1 took 4 h 30 min, 1 h 52 min of it in the top's ECO; R2's ECO took
  2 h 0 min (records `release_r1`, `release_r2`, `release_r3`). The
  threshold-voltage stage adds an extraction and two sessions of about
  1.5 minutes each. On this session's machine the stages of P17 and T30,
  run one after another but not as one `make signoff`, add up to 4 h 11
  min: the partition 46 min, the top to its detailed route 56 min, the
  ECO 60 min, the threshold-voltage stage to the views 14 min and the top's
  sign-off 75 min at `-j 8` beside other runs (record `repaired_layout`),
  with the routing fix, about 20 minutes a round beside other runs, not
  counted. T32's stages on the current flow (the grid to the views) took
  about 2 h 18 min at 8 threads, the routing fix's two starts and the slew
  repair stage included and its two stopped attempts not, and its sign-off
  53 min at `-j 8` (record `north_pins_and_slew`); with the partition's
  46 min (P17) that is about 3 h 57 min, without a `make signoff` run to
  show it.
- The spread of the cells beside the ECO route's last markers (commit
  `cd7326d`) found no cell within a micron of the markers of T30 or T31,
  which lie at the partitions' and a register file's halos, so it moved
  nothing, and the passes after it count each marker twice (records
  `repaired_layout` and `north_pins_and_slew`).
- The top has 46,625 cells of its own against the 16,000 of the plan, below
  the locked ceiling of 48,000.

## Release 1.0

Not released: there is no `v1.0` tag, since the top is not signed off and
its misses have not had three well-founded attempts. The release run R2,
`make -k -j3 signoff SIGNOFF_ARGS=--record` and then `make handoff` from a
clean checkout of commit `600d72d`, ran on 2026-12-23 from 15:53:30 UTC:
SIGNOFF PASS for the partition, and for the top SIGNOFF FAIL after its
sign-off, stopped at 20:21:53 by the machine's memory limit, was run again
alone on the same build from 20:41 UTC; `make handoff` passed, and the
project's flat timing failed on `core_clk` skew (record `release_r2`). The
release run R3, from a clean checkout of commit `a0a3094` on 2026-12-23 from
22:24:25 UTC, gave SIGNOFF PASS for the partition and was stopped in the
top's detailed route at 03:33 UTC (record `release_r3`). The release run
R4, from a clean checkout of commit `7d21d0f` on 2026-12-24 from 04:00:46
UTC, gave SIGNOFF PASS for the partition and took the top to GDS with 215
routing markers; it was stopped at 09:22:27 UTC before the top's sign-off
(record `release_r4`). The spot in column 7's scheduler port
is gone since the strip lost its fence (T29, T30), and the shorts at the
partitions' pins since the routing fix's M6 band (T31, T32); T32 signs
off the top on the current flow, and the next step is a release run from a
clean checkout (record `north_pins_and_slew`). The release run R1, `make -k -j3 signoff SIGNOFF_ARGS=--record` and then `make
handoff` from a clean checkout of commit `eafd151`, ran on 2026-12-23 from
09:52:55 to 14:22:50 UTC: SIGNOFF PASS for the partition, SIGNOFF FAIL for
the top (failed: routing, lvs, parasitics, clocks, and record, on the stale
pending row now removed; open: slack, electrical), and the hand-off stopped
for want of the Gray-bus report, which the open nets kept from being made
(record `release_r1`). The earlier rehearsal R0, on commit `f6a5a27`, was
stopped in the top's global route.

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
route_global, route_detail, route_eco, route_fix (the nets around the
ECO route's last markers routed again), vt_swap (the threshold-voltage
ECO), slew_fix (nets over the slew limit split and routed again, at the
top), final and views.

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
