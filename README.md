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

![The block after placement: eight partitions in a row on the south edge,
each with its replay bank, response buffers and tag table in a column to the
north, and the scheduler strip along the north edge](runs/llr_top_placed.png)

The picture is the top after detailed placement (run T2): partitions grey,
SRAM macros dark, replay banks red, read ordering blue, scheduler ports
green. `runs/llr_channel_placed.png` shows one partition (run P4). Both were
drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`.

**The design is not signed off.** It has been taken through placement at both
levels. Clock trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures come from commit `cdbf633` unless the run says otherwise. Timing is at
the slow corner with ideal clocks, placement parasitics and 5% OCV; runs are
described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk, placed, partition | WNS no worse than -44 ps before the clock tree | -24.8 ps (TNS -66.9 ps) | P4 |
| rx_clk, tx_clk, ring_clk, placed, partition | met | +244 ps or more | P4 |
| Crossing bound (set_max_delay) | 700 ps | 137 ps in hand | P4 |
| core_clk, placed, top | WNS no worse than -44 ps | -100.4 ps (TNS -4,286 ps), missed | T2 |
| rx_clk, tx_clk, ring_clk, placed, top | met | +234 ps or more | T2 |
| Sustained line rate, every channel and direction | at least 127 Gb/s | 127.49 Gb/s | testbench `workload` |
| Replay turnaround | at most 11 core cycles | 7 cycles (RTL assertion in every run) | testbench |
| Partition cells | about 22,000 | 22,253 at `EB_DEPTH` 17 | flow synthesis |
| Top cells of its own | 16,000 planned, 48,000 logic cells locked ceiling | 42,376 (37,146 logic) | flow synthesis |
| SLVT share | at most 25% per level | 6.8% partition, 5.8% top | flow synthesis |
| Partition starting utilization | 58% | 57.9% | P4 |
| Channels between partitions | at most 12 um | 10.9 um | T2 |
| Outline | about 2.5:1 | 570.7 by 229.0 um, 2.49:1 | T2 |
| M7 tracks left to the chip fabric | one third | 33.4% in 20 stripes | T2 |
| Lane skew absorbed at full rate | `EB_DEPTH` - 8 words | 9 words up, 10 rejected | testbench `skew` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 at the final commit | signoff mutants |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 at the final commit | signoff mutants |
| Protocol models | no error, under five minutes each | no error; 2.0 and 5.2 million states in 127 and 164 s | `make model` |
| Coverage | 90% of lines and branches | 98.9% and 97.6% (not yet in CI) | signoff coverage |

Not measured yet: clock skew and insertion, Gray-bus delay and spread per
crossing, hold, static IR drop, DRC and LVS. They need the clock trees and
routing of the first full pass.

## Closed and open

Closed at commit `9c48835`:

- The specification, interface and review table (`doc/`), with the replay,
  restart and reset rules of both design reviews.
- The RTL of every unit at full size, with the partition's `EB_DEPTH` set to
  17 from a measured cell count.
- The reference model and the self-checking testbench with eleven runs, which
  pass at both levels with mutants.
- The two Murphi protocol models, which pass and fail on each deliberately
  broken rule.
- The constraints of both modes and the flow through placement at both
  levels; the partition passes the early sign-off.

Open:

- The top's placed timing misses by 100 ps (run T2): the replay bank's
  sequence select and write buffer search from `link_up_q`, and
  `sched_rx_ready` from the scheduler port into read ordering. Both need an
  RTL change.
- The top's shift mode through the partitions: the partition's timing views
  are written in the functional mode, so in shift mode the top's early
  sign-off finds the partitions' functional clock pins unclocked.
- The top has 42,376 cells against the 16,000 that the plan counted. It stays
  below the locked ceiling of 48,000 logic cells.
- The lane read decision is the partition's longest path and moves by about
  50 ps between placements.
- Two gaps in the restart state that the link model found (a lost restart
  confirm, and a far end that trains again during the restart state): the
  block recovers from both only through its 4096-cycle restart timeout. The
  fixes are in the specification, section Protocol models.
- Clock trees, routing, GDS, hand-off views, the project's own checks (scan
  shift, four-state reset simulation, flat timing, Gray-bus report,
  turnaround, SLVT share, channel width, M7 reservation) and the full
  sign-off in both modes.

## Using it

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, testbench and mutants at both levels, the partition through global placement with its design and floorplan checks, and the early sign-off of both levels |
| `make bench` | lock, design and testbench at both levels |
| `make model` | the two Murphi protocol models (not in CI) |
| `make place` | both levels through placement, and the partition's views |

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
