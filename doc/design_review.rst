=================
SPB Design Review
=================

The plan of the SPB was reviewed before design work against the requirements alone. The reviewers
worked concrete cases through it in ordinary operation, at limits, errors and mode changes, and
against its budgets, and reported each fault with its failing case. The findings of the design
review are numbered DR-1 to DR-14. A second review of the plan found six more cases, numbered R2-1
to R2-6. Every finding led to a change of the plan, and the SPB Specification states the rules that
result. The review of the plan for ECO 1 on release 1.1 found DR-15 to DR-19, the review of the plan
for release 1.3 found DR-20 to DR-24, the review of the plan for release 1.4 found DR-25 to
DR-29, and the review of the plan for release 1.5 (ECO 2 on release 1.4) found DR-30 to DR-34.

1 Findings
==========

The table gives each finding, its severity, the fix, and the bench run or flow check that covers it.
A bench run is named by its plusarg (``+test=NAME``).

+-------+---------------------------+----------+--------------------------+------------------------+
| No.   | Failing case              | Severity | Fix                      | Covered by             |
+=======+===========================+==========+==========================+========================+
| DR-1  | A loss of signal reset    | serious  | FCTs carry a cumulative  | ``+test=reset_sfrx``,  |
|       | the whole clk_sfrx domain |          | credit limit and ACKs    | ``+test=stress``       |
|       | and flushed the FCT and   |          | the last number received |                        |
|       | ACK crossings. About four |          | in order, so a later     |                        |
|       | FCTs were lost per loss   |          | word repairs a lost one. |                        |
|       | and nothing sent them     |          | Each end sends its ACK   |                        |
|       | again, so over 20 losses  |          | and every FCT again on a |                        |
|       | every channel reached     |          | duplicate frame and      |                        |
|       | zero credit. The return   |          | every 1,024 cycles. Loss |                        |
|       | sequence number also      |          | clears only the decode   |                        |
|       | restarted, so frames were |          | pipeline and the return  |                        |
|       | refused for ever or       |          | frame in progress.       |                        |
|       | delivered twice.          |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-2  | The core reset cleared    | serious  | The monitor is reset by  | ``+test=reset_core``,  |
|       | the loss-of-signal        |          | the link reset only,     | ``+test=stress``       |
|       | monitor. A clock gap that |          | starts in the loss       |                        |
|       | began in a core reset was |          | state, and watches a     |                        |
|       | seen too late, or not at  |          | Gray count on the        |                        |
|       | all.                      |          | free-running clk_sfrx.   |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-3  | A reset of clk_spw alone  | serious  | Every reset is released  | ``+test=reset_core``,  |
|       | cleared one pointer of a  |          | by a synchronizer on the | ``+test=reset_spw``,   |
|       | non-empty ingress FIFO,   |          | clock of the domain that | ``+test=reset_sftx``,  |
|       | so the core read 11 words |          | it acts on. Both sides   | ``+test=reset_sfrx``,  |
|       | from an 8-word FIFO and   |          | of a crossing flush when | ``+test=reset_hclk``,  |
|       | stored stale words. A     |          | either side is reset,    | recovery and removal   |
|       | core reset did the same   |          | and each waits for the   | checks of sign-off     |
|       | to the transmit FIFO.     |          | other. The link state    |                        |
|       | Link state in clk_core    |          | has its own link reset,  |                        |
|       | was released on clk_sftx  |          | released on clk_core.    |                        |
|       | at any phase of clk_core. |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-4  | After a core reset the    | serious  | Credit is the limit less | ``+test=reset_core``,  |
|       | frames that close cut     |          | the frames started and   | ``+test=stress``       |
|       | packets had no credit,    |          | the frames queued. The   |                        |
|       | and a frame granted but   |          | started counts and       |                        |
|       | flushed from the transmit |          | open-packet flags cross  |                        |
|       | FIFO lost its credit.     |          | to the scheduler, which  |                        |
|       |                           |          | grants one closing frame |                        |
|       |                           |          | per open channel through |                        |
|       |                           |          | the normal credit check. |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-5  | Return frames of 7-byte   | serious  | There is no request      | ``+test=link_errors``, |
|       | packets each asked for an |          | queue. The ACK value and | ``+test=workload``     |
|       | ACK and an FCT. The       |          | the return credit limits |                        |
|       | request queue overflowed  |          | are state, crossed by a  |                        |
|       | during a forward frame or |          | held-data handshake, and |                        |
|       | a stop of clk_sftx, a     |          | at most one ACK and one  |                        |
|       | dropped FCT lost credit   |          | FCT go between two       |                        |
|       | for good, and control     |          | frames.                  |                        |
|       | words took half the lane. |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-6  | After a lane start the    | serious  | After each lane start    | ``+test=link_errors``  |
|       | far end had no credit on  |          | the receiver advertises  |                        |
|       | any channel, so no return |          | 4 frames per channel and |                        |
|       | frame was ever sent and   |          | raises the limit by one  |                        |
|       | no FCT was ever returned. |          | per frame forwarded.     |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-7  | A lookup read APID 5, an  | serious  | An AHB table write uses  | ``+test=packets``      |
|       | AHB write then disabled   |          | the read-write port only |                        |
|       | it, and the lookup's      |          | in a cycle without a     |                        |
|       | sequence write-back       |          | lookup write-back. Every |                        |
|       | restored the old entry,   |          | table write is kept in a |                        |
|       | so the APID kept passing. |          | three-cycle history, and |                        |
|       | A read and a write of one |          | a lookup takes the       |                        |
|       | address in one cycle read |          | youngest write to its    |                        |
|       | an undefined word.        |          | entry from it, so it     |                        |
|       |                           |          | sees every write made    |                        |
|       |                           |          | after its read.          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-8  | The descriptor FIFO had   | serious  | Each channel has a       | ``+test=packets``      |
|       | no size. Descriptors for  |          | 16-entry descriptor      |                        |
|       | 256 short packets cost    |          | FIFO, and admission      |                        |
|       | about 15,000 flip-flops,  |          | needs both word room and |                        |
|       | and with fewer the room   |          | a free descriptor.       |                        |
|       | check admitted a packet   |          |                          |                        |
|       | without a descriptor.     |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-9  | In the workload an FCT    | serious  | The figure is measured   | ``+test=fct``          |
|       | waits 64 to 330 cycles    |          | in a directed run, for a |                        |
|       | for the scheduler, so the |          | channel that waits for   |                        |
|       | figure could not be met   |          | nothing but credit while |                        |
|       | as defined. The pipeline  |          | the scheduler is free,   |                        |
|       | also counted 11 cycles,   |          | and the budget is        |                        |
|       | not 9.                    |          | counted stage by stage.  |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-10 | The macro pins lie on all | serious  | The floorplan uses the   | congestion at global   |
|       | four edges. Eight of      |          | real pin map, 60 um      | route, floorplan check |
|       | eleven port-1 inputs did  |          | channels and a middle    | in CI                  |
|       | not face the central      |          | buffer mirrored about    |                        |
|       | channel, and a 40 um      |          | the vertical axis, with  |                        |
|       | channel could not carry   |          | registers at the corner  |                        |
|       | two macros' side pins and |          | that holds their pins.   |                        |
|       | the write bus.            |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-11 | An AHB table access that  | serious  | The slave sees the core  | ``+test=reset_core``   |
|       | waited for the core when  |          | reset through a          |                        |
|       | the core reset asserted   |          | synchronizer and ends a  |                        |
|       | never got a response, and |          | pending core access with |                        |
|       | a later stop of hclk      |          | ERROR.                   |                        |
|       | never drained.            |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-12 | The typical SRAM view     | minor    | The pins are listed with | electrical check of    |
|       | limits the address and    |          | the reason in the        | sign-off at ss         |
|       | mask slew to 0.04 ns,     |          | sign-off configuration,  |                        |
|       | which no cell meets at    |          | the constraints set a    |                        |
|       | ss, so repair stopped on  |          | maximum transition, and  |                        |
|       | these pins.               |          | the flow reads a copy of |                        |
|       |                           |          | the view without the     |                        |
|       |                           |          | limit.                   |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-13 | Sign-off's utilization    | minor    | Starting utilization is  | floorplan check in CI  |
|       | counts taps, and the plan |          | the synthesized cell     |                        |
|       | did not say which figure  |          | area plus the macro      |                        |
|       | was 48%.                  |          | area, over the core      |                        |
|       |                           |          | area, as the floorplan   |                        |
|       |                           |          | script measures it.      |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-14 | A stock clk_core tree     | minor    | clk_core got a placed    | insertion delay and    |
|       | reaches 2.5 to 3.0 ns at  |          | trunk to the middle of   | skew at every corner   |
|       | ss against the 3.5 ns     |          | the macro array, which   | after the clock tree,  |
|       | limit.                    |          | left it at 3.02 to 3.82  | on three netlists      |
|       |                           |          | ns over twelve builds.   | (run 23)               |
|       |                           |          | clk_core, clk_sftx,      |                        |
|       |                           |          | clk_sfrx and clk_spw now |                        |
|       |                           |          | have designed trees      |                        |
|       |                           |          | (Specification, section  |                        |
|       |                           |          | 2.3).                    |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-15 | No digest of release      | serious  | The rebuilt start was    | ``eco1-start`` on a    |
|       | 1.1's routed layout was   |          | compared with the        | start with one         |
|       | recorded, so a later      |          | release run's figures,   | register moved by one  |
|       | rebuild at another thread |          | and its DEF digest,      | site (stops) and on a  |
|       | count or tool version     |          | placed cells and wire    | rebuild at 4 threads   |
|       | could start the ECO from  |          | length are committed     | (same digest), run 28  |
|       | another layout without    |          | (``eco/start.json``).    |                        |
|       | notice.                   |          | ``eco1-start`` stops on  |                        |
|       |                           |          | any difference and       |                        |
|       |                           |          | writes a row to          |                        |
|       |                           |          | ``signoff/pending``.     |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-16 | Fill covers every free    | serious  | Fill is removed only     | frozen check of the    |
|       | site, so each new or      |          | under new cells and only | ECO sign-off           |
|       | larger cell takes fill    |          | those gaps are refilled. | (``cells_moved`` 0),   |
|       | sites. Re-creating all    |          | Repairs may add cells    | its hold and clock     |
|       | fill, as the slew-repair  |          | but never resize or move | figures against        |
|       | stage does, would count   |          | one. Hold at ff in both  | release 1.1's, run 29  |
|       | thousands of removed      |          | modes is timed after     |                        |
|       | cells, and rerouting      |          | each round.              |                        |
|       | moves neighbouring wires  |          |                          |                        |
|       | while hold at ff has 65   |          |                          |                        |
|       | ps.                       |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-17 | A design description that | serious  | ``eco/design.json``      | the transmitter's new  |
|       | still lists ``rtl/``      |          | points into the patched  | assertions fail on     |
|       | makes bench, coverage,    |          | copy, and every own      | release 1.1's RTL, run |
|       | mutants, gate simulation  |          | check of the ECO is      | 25, and the ECO        |
|       | and the rtl check judge   |          | given the ECO's RTL,     | sign-off, run 29       |
|       | release 1.1's RTL, and    |          | netlists and chain list  |                        |
|       | the own checks would read |          | (``make eco1-checks``).  |                        |
|       | release files.            |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-18 | "eco" is already release  | serious  | The ECO builds in        | ``make signoff`` on a  |
|       | 1.1's slew-repair stage,  |          | ``build/spb_eco1`` under | clean checkout, both   |
|       | whose folder feeds its    |          | targets that start with  | verdicts in            |
|       | finish stage, so an ECO   |          | ``eco1-``. ``make        | ``runs/signoff.csv``,  |
|       | writing there changes     |          | signoff`` signs off      | run 29                 |
|       | release 1.1's layout. A   |          | release 1.1 and then ECO |                        |
|       | recording run might       |          | 1, and fails if either   |                        |
|       | rewrite the record        |          | fails. The record keeps  |                        |
|       | without release 1.1's     |          | rows by configuration    |                        |
|       | rows.                     |          | name.                    |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-19 | A new register left off   | minor    | Each candidate fix was   | scan shift through     |
|       | the chains breaks full    |          | counted in registers,    | every chain on the ECO |
|       | scan, and a reset added   |          | reset pins and cells,    | netlist, recovery and  |
|       | to the 224 held-data bits |          | and the smallest correct | removal at every       |
|       | adds that many pins to    |          | one taken. The fixes add | corner in the ECO      |
|       | reset nets whose removal  |          | no register and no reset | sign-off, run 29       |
|       | slack is 107 ps at ff.    |          | pin, so the chains are   |                        |
|       |                           |          | release 1.1's.           |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-20 | A spare flip-flop or      | serious  | Combinational spares     | placement setup check, |
|       | clock gate with a tied    |          | stand on a grid. Spare   | floorplan chain check, |
|       | clock pin is an unclocked |          | flip-flops are scan      | scan shift through     |
|       | register, which fails the |          | flops with a reset, a    | every chain and the    |
|       | setup check at placement  |          | few in each domain's own | clock check at ss, tt  |
|       | and sign-off; a plain     |          | region, clocked by its   | and ff on the release  |
|       | spare flop, or a scan     |          | tree and stitched into   | 1.3 layout, run 32 and |
|       | flop off the chains,      |          | the eight chains, with D | 34                     |
|       | breaks full scan; a       |          | and the reset tied       |                        |
|       | clk_sftx or clk_sfrx      |          | inactive.                |                        |
|       | spare on a die-wide grid  |          |                          |                        |
|       | puts a sink 2.9 mm from   |          |                          |                        |
|       | the east pins and pushes  |          |                          |                        |
|       | that tree past 3.0 ns.    |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-21 | The bench cannot see      | serious  | The table of open gates  | gate table check seen  |
|       | inside the design and     |          | (Specification, section  | to fail on mutant 1,   |
|       | mutants are built without |          | 2) is checked on the RTL | proofs seen to fail on |
|       | assertions, so a bench    |          | and the netlist by a     | observable mutants,    |
|       | check of gated clocks     |          | script outside the       | run 31                 |
|       | cannot kill a mutant.     |          | bench. Survivors with an |                        |
|       | Mutants 1, 5 and 109      |          | allowed port difference  |                        |
|       | change the ports in ways  |          | stay listed with their   |                        |
|       | that the specification    |          | trace, and only those    |                        |
|       | allows, so a proof that   |          | with none get a proof.   |                        |
|       | no port sees them must    |          |                          |                        |
|       | fail.                     |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-22 | The far end dropped a     | serious  | The far end ignores the  | the judge seen to fail |
|       | repeated symbol only      |          | lane while the           | on a transmitter       |
|       | between frames, while the |          | acknowledge is high, and | drained with a frame   |
|       | integration notes tell    |          | when it rises checks     | open,                  |
|       | the chip to ignore the    |          | that no frame is open    | ``+test=clock_stops``, |
|       | lane while the clk_sftx   |          | and that the held word   | run 33                 |
|       | acknowledge is high. A    |          | is IDLE. The trial adds  |                        |
|       | model that dropped        |          | the three resets and     |                        |
|       | repeats inside frames too |          | events inside the stop   |                        |
|       | would hide a stop with an |          | and at the restart.      |                        |
|       | open frame.               |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-23 | The bench has twelve      | minor    | ``+test=clock_stops``    | bench run times of the |
|       | runs, the command's       |          | keeps the traced event   | release run, and the   |
|       | limit, and all runs       |          | at every lead and two or | recorded sweep, run 33 |
|       | together should stay      |          | three leads of every     | and 34                 |
|       | under 40 s, which mutants |          | other event. The whole   |                        |
|       | and gate simulation       |          | sweep is a make target   |                        |
|       | repeat. The full sweep of |          | outside CI, run once and |                        |
|       | events and leads adds     |          | recorded.                |                        |
|       | over a millisecond of     |          |                          |                        |
|       | simulated time to every   |          |                          |                        |
|       | mutant.                   |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-24 | The ECO stages place new  | minor    | The README and the ECO   | the README and         |
|       | cells into gaps of the    |          | notes say that the ECO   | ``eco/README.rst``     |
|       | fill and refill them,     |          | flow makes base-layer    | against the stages'    |
|       | which changes the base    |          | changes only, that it    | scripts                |
|       | layers, and nothing maps  |          | last ran at release 1.2, |                        |
|       | a change onto spare       |          | and that mapping a fix   |                        |
|       | cells, so calling them    |          | onto spare cells is not  |                        |
|       | the flow of a metal-only  |          | written yet.             |                        |
|       | change would mislead.     |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-25 | The sinks beside each     | serious  | These sinks keep leaves  | removal at ff in every |
|       | root gate (reset          |          | of their own behind one  | plan of run 37 and in  |
|       | synchronizers and pipes,  |          | buffer at the pin and    | the release run        |
|       | stop controllers, the     |          | are balanced up to the   |                        |
|       | loss-of-signal counter)   |          | latest register of the   |                        |
|       | launch resets into the    |          | tree, not to the aim     |                        |
|       | gated tree. Without their |          | below it.                |                        |
|       | chains their launch moves |          |                          |                        |
|       | about 1.35 ns earlier at  |          |                          |                        |
|       | ss and 0.49 ns at ff,     |          |                          |                        |
|       | against +0.108 ns of      |          |                          |                        |
|       | removal at ff.            |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-26 | One inverting stage       | serious  | Every gate sees the true | equivalence and gating |
|       | behind a gate makes its   |          | clock and drives two     | setup at ss in each    |
|       | registers capture on the  |          | inverters, an even       | plan and in the        |
|       | falling edge, and a gate  |          | count; gating setup at   | release run            |
|       | moved onto the inverted   |          | ss is a target of the    |                        |
|       | clock has half a cycle    |          | release (at least +1.0   |                        |
|       | for its enable (6.4 ns at |          | ns).                     |                        |
|       | clk_core against +4.618   |          |                          |                        |
|       | ns of gating setup).      |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-27 | In shift mode one test    | serious  | The flow's hold reports  | the flow's and sign-   |
|       | clock drives all five     |          | at ff come from a run of | off's worst 20 hold    |
|       | roots, and the port       |          | each mode with the fast  | paths per mode (run    |
|       | budgets count from the    |          | corner alone; each plan  | 36); shift hold at ff  |
|       | mean arrival. Moving the  |          | is judged on each        | in the release run     |
|       | designed trees against    |          | domain's mean against    |                        |
|       | hclk's fixed delay cell   |          | the mean of all          |                        |
|       | once failed shift hold    |          | registers; the hclk      |                        |
|       | from the AHB pins by 0.28 |          | delay cell is derived    |                        |
|       | ns, and the flow's shift  |          | again for the new trees. |                        |
|       | hold report disagreed     |          |                          |                        |
|       | with sign-off by 0.228    |          |                          |                        |
|       | ns.                       |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-28 | A clock power target of   | minor    | The plans of run 37 give | the table of run 37    |
|       | 12.5 mW needs most of the |          | each change's saving and | and sign-off's         |
|       | balance cells gone with   |          | cost at the clock tree   | clock_power_mw in the  |
|       | nothing added, while the  |          | stage, and the           | release run            |
|       | free-running sinks keep   |          | Specification, section   |                        |
|       | their chains and hold     |          | 2.3, derives the target  |                        |
|       | repair grows with skew.   |          | from them before         |                        |
|       |                           |          | detailed routing; 13.5   |                        |
|       |                           |          | mW is the ceiling.       |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-29 | The tree plans were to be | minor    | The corner is fixed      | the congestion map     |
|       | judged on release 1.3's   |          | first, with the pins     | before and after (run  |
|       | placement, while the east |          | where release 1.3 put    | 38), the plans on the  |
|       | corner's fix moves cells  |          | them, and the plans are  | new placement (run 37) |
|       | about 100 um from the     |          | judged again on the new  | and the release run    |
|       | clk_sftx and clk_sfrx     |          | placement with the       |                        |
|       | roots and pin leaves.     |          | corner's global-route    |                        |
|       |                           |          | figure.                  |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-30 | The fix was sized as RTL, | serious  | The candidates are       | the candidates'        |
|       | not by the spares in      |          | counted as spare         | counts, the mapping    |
|       | reach. Masking six limits |          | functions over routed    | and its stop on a      |
|       | costs about 48 gates, the |          | nets that the edit check | trial input (run 41)   |
|       | scheduler's four groups   |          | proves, and set against  |                        |
|       | hold 36 gates with four   |          | the spares within 400 um |                        |
|       | AND2 and four MUX2, the   |          | of their pins. The       |                        |
|       | cone stage copies         |          | chosen fix gates each    |                        |
|       | synthesis's cells and     |          | channel's read select    |                        |
|       | substitutes at most       |          | with the credit check's  |                        |
|       | three, and limit_seen     |          | own flag and reads each  |                        |
|       | cannot tell the periods   |          | limit's next state, and  |                        |
|       | apart.                    |          | the mapping stops by     |                        |
|       |                           |          | name on a gate with no   |                        |
|       |                           |          | spare in reach.          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-31 | Only the transmit lane    | serious  | The SPB Interface,       | ``+test=reset_sftx``,  |
|       | reset was tested as a way |          | section 7.4, states the  | ``+test=reset_sfrx``,  |
|       | into a new period, while  |          | rule per link period,    | ``+test=protocol``,    |
|       | a receive reset, a loss   |          | and the bench judges it  | ``+test=clock_stops``, |
|       | of signal and a far-end   |          | after each way in and    | ``+test=reset_core``   |
|       | reset also start one, and |          | across a core reset.     | (run 40)               |
|       | a fix tied to the core    |          |                          |                        |
|       | reset would blank the     |          |                          |                        |
|       | register after every core |          |                          |                        |
|       | reset.                    |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-32 | A new gate fed from a     | serious  | Each gate is fed from    | the paths before       |
|       | register's output ahead   |          | the equal net nearest    | routing and after      |
|       | of the release's hold     |          | its endpoint, the mapped | extraction, and the    |
|       | buffers has no legal hold |          | paths are timed for hold | repair stage (run 41)  |
|       | repair, and a repair      |          | before routing, and the  |                        |
|       | stage that adds cells     |          | repair stage of a metal- |                        |
|       | fails the frozen check.   |          | only ECO stops with a    |                        |
|       |                           |          | message instead of       |                        |
|       |                           |          | adding a cell.           |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-33 | The ECO's routing and     | serious  | The router of the        | the trial route, the   |
|       | antenna hops could change |          | touched nets is held to  | net comparison and the |
|       | every layer from mcon to  |          | the layers that a trial  | XOR (run 41), frozen   |
|       | met4, with no mask        |          | route chose (met1 and    | in sign-off (run 42)   |
|       | bounded or checked.       |          | met2), every other net   |                        |
|       |                           |          | is held, sign-off's      |                        |
|       |                           |          | frozen check holds via4  |                        |
|       |                           |          | and met5, and the GDS    |                        |
|       |                           |          | comparison holds the li1 |                        |
|       |                           |          | mask, which the frozen   |                        |
|       |                           |          | check cannot hold. A     |                        |
|       |                           |          | layer-by-layer XOR with  |                        |
|       |                           |          | release 1.4's GDS lists  |                        |
|       |                           |          | the layers that differ.  |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| DR-34 | A setup goal was set      | minor    | Each ECO path is listed  | the ECO paths' report  |
|       | without a trial, while    |          | with its slack at ss and | (runs 41 and 42)       |
|       | ECO 1's one gate took a   |          | ff, and setup and hold   |                        |
|       | clk_sftx path from +4.61  |          | must pass in every mode  |                        |
|       | to +2.71 ns.              |          | and corner.              |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| R2-1  | A reset of one lane       | serious  | After a reset of either  | ``+test=reset_sftx``,  |
|       | direction alone left the  |          | lane direction both ends | ``+test=reset_sfrx``,  |
|       | two link ends out of      |          | run the link-reset       | ``+test=protocol``,    |
|       | step. After               |          | handshake, clear         | link model             |
|       | ``rst_sfrx_n`` the credit |          | sequence numbers, retry  |                        |
|       | limits were cleared but   |          | slots, credit limits and |                        |
|       | the far end saw no        |          | frame counts, and send   |                        |
|       | restart and never sent    |          | every FCT before any     |                        |
|       | its FCTs again, and the   |          | data frame.              |                        |
|       | return sequence restarted |          |                          |                        |
|       | at 0 while the far end    |          |                          |                        |
|       | went on from 21. After    |          |                          |                        |
|       | ``rst_sftx_n`` the        |          |                          |                        |
|       | transmitter restarted at  |          |                          |                        |
|       | 0 while the far end       |          |                          |                        |
|       | expected its old number.  |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| R2-2  | The resets of other       | serious  | A running domain takes   | ``+test=reset_core``,  |
|       | domains cleared both      |          | another domain's reset   | ``+test=reset_spw``,   |
|       | sides of a crossing       |          | through a synchronizer   | ``+test=reset_sftx``,  |
|       | asynchronously. A core    |          | as a synchronous clear,  | ``+test=reset_sfrx``,  |
|       | reset changed the         |          | and the crossing is      | clock-domain crossing  |
|       | transmit FIFO's read side |          | blocked before the       | check of sign-off      |
|       | inside the setup window   |          | cleared pointers arrive. |                        |
|       | of running transmitter    |          |                          |                        |
|       | registers, so a frame was |          |                          |                        |
|       | corrupted or the          |          |                          |                        |
|       | transmitter hung.         |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| R2-3  | An AHB transfer just      | serious  | A responder on the       | ``+test=reset_hclk``   |
|       | after ``hresetn`` rose,   |          | free-running hclk gives  |                        |
|       | or while hclk was stopped |          | the two-cycle ERROR      |                        |
|       | at the root gate,         |          | response while the slave |                        |
|       | completed with OKAY and   |          | is in reset, while a     |                        |
|       | was lost.                 |          | stop is requested and    |                        |
|       |                           |          | while hclk is stopped.   |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| R2-4  | After a reset of clk_spw  | serious  | Each port keeps an       | ``+test=reset_spw``    |
|       | alone the rest of a cut   |          | in-packet flag through a |                        |
|       | packet was parsed as a    |          | reset of clk_spw alone   |                        |
|       | new packet, and could be  |          | and drops the remainder  |                        |
|       | delivered under the APID  |          | up to the next EOP or    |                        |
|       | of an inner packet.       |          | EEP, counting it once.   |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| R2-5  | clk_sftx could not be     | serious  | While loss of signal is  | ``+test=clock_stops``  |
|       | stopped while the link    |          | declared the transmitter |                        |
|       | was down, because the     |          | is drained at the next   |                        |
|       | drain waited for          |          | frame boundary, and      |                        |
|       | acknowledges that could   |          | unacknowledged frames    |                        |
|       | not arrive, and           |          | are kept and sent again  |                        |
|       | ``pm_stop_ack[1]`` never  |          | after the restart.       |                        |
|       | rose.                     |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+
| R2-6  | An FCT one cycle behind   | serious  | The FCT limits cross in  | ``+test=fct``, with a  |
|       | another waited for the    |          | a Gray-pointer FIFO that | burst of ``NUM_VC``    |
|       | held-data handshake and   |          | takes one FCT per cycle. | FCTs                   |
|       | reached its grant 16      |          |                          |                        |
|       | cycles after the pins.    |          |                          |                        |
+-------+---------------------------+----------+--------------------------+------------------------+

2 Bench runs
============

The table lists the runs of the testbench that the findings name, with the result of a run of the
bench on the released RTL (commit b0f383b). The figures of the release run are in the README. Each
is started with its plusarg. Every run passes in the two-state build that
sign-off uses, from zero and all-one start values, and in the four-state simulator. From random
start values every run passes with most seeds, but with one seed an assertion in the transmitter
fires at the first clk_sftx edge, on a state that its reset has not yet set.

+-----------------------+---------------------------------------------------+----------------------+
| Run                   | Checks                                            | Latest result        |
+=======================+===================================================+======================+
| ``+test=workload``    | four ports at full rate, return frames from lane  | passes, frame_cycles |
|                       | start, every packet in order, counters,           | 66                   |
|                       | frame_cycles                                      |                      |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=fct``         | a single FCT, one after another FCT, and the last | passes,              |
|                       | of a burst of six, over 36 phases of clk_sfrx     | fct_grant_cycles 9   |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=stress``      | 21 stops of each stopping domain, 21 losses of    | passes, 34,634       |
|                       | signal and 21 core resets at full load            | cycles, no bad       |
|                       |                                                   | packet, no uncounted |
|                       |                                                   | cut,                 |
|                       |                                                   | los_detect_cycles    |
|                       |                                                   | 13, also with the    |
|                       |                                                   | seeds that had found |
|                       |                                                   | ``spwN_ready`` at 1  |
|                       |                                                   | during a core reset  |
|                       |                                                   | after a stop of      |
|                       |                                                   | clk_spw, before the  |
|                       |                                                   | ready reset of the   |
|                       |                                                   | ingress units was    |
|                       |                                                   | fixed                |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=reset_core``  | core reset with open packets, one channel at zero | passes               |
|                       | credit, table accesses in flight, clk_sfrx        |                      |
|                       | stopped inside a core reset                       |                      |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=reset_sftx``  | transmit lane reset alone in mid-frame, first     | passes               |
|                       | access after it, from a random start state        |                      |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=reset_sfrx``  | receive lane reset alone during a return frame,   | passes               |
|                       | losses of signal with FCTs and ACKs in flight,    |                      |
|                       | then every reset pin pulsed for its minimum width |                      |
|                       | alone and in mid-traffic, with an access in the   |                      |
|                       | first cycle after each                            |                      |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=reset_spw``   | SpaceWire reset alone in mid-packet with an inner | passes               |
|                       | packet in the remainder                           |                      |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=reset_hclk``  | hclk reset alone with an access at the first      | passes               |
|                       | edge, accesses while hclk is stopped              |                      |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=packets``     | the model's scenarios, every bad class, disabled  | passes               |
|                       | port and entries, the descriptor limit, table     |                      |
|                       | writes against lookups                            |                      |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=link_errors`` | damaged and lost words both ways, short return    | passes               |
|                       | frames with clk_sftx stopped                      |                      |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=clock_stops`` | stops of each domain, a core reset during a stop  | passes               |
|                       | of clk_spw, a transmit stop during loss of signal |                      |
+-----------------------+---------------------------------------------------+----------------------+
| ``+test=protocol``    | the link-reset handshake against a far end that   | passes               |
|                       | follows the same rules, lost ACKs, resets of both |                      |
|                       | ends and of the far end alone, lost LRSTs,        |                      |
|                       | counterexamples CE-1 to CE-11 of the link model   |                      |
+-----------------------+---------------------------------------------------+----------------------+

3 Flow and sign-off checks
==========================

The table gives the latest result of the flow and sign-off checks that the findings name.

+---------+-------------------------------------------+--------------------------------------------+
| Finding | Check                                     | Latest result                              |
+=========+===========================================+============================================+
| DR-3    | recovery and removal in sign-off's timing | passes, recovery slack +4.98 ns at         |
|         | check                                     | placement                                  |
+---------+-------------------------------------------+--------------------------------------------+
| DR-10   | global route, and the floorplan check of  | passes, no overflow after global route     |
|         | macro orientation and channel width       |                                            |
+---------+-------------------------------------------+--------------------------------------------+
| DR-12   | sign-off's electrical check at ss, tt and | passes on the routed design, after it had  |
|         | ff                                        | failed on the slew of the ``scan_en`` and  |
|         |                                           | ``test_mode`` trees, which repair now      |
|         |                                           | treats as free inputs                      |
+---------+-------------------------------------------+--------------------------------------------+
| DR-13   | floorplan check of starting utilization   | passes, 47.90%                             |
+---------+-------------------------------------------+--------------------------------------------+
| DR-14   | clock check of the routed design at ss,   | passes, clk_core 2.856 ns at ss against    |
|         | tt and ff                                 | 3.5 ns, with the inferred clock gates      |
+---------+-------------------------------------------+--------------------------------------------+
| R2-2    | sign-off's clock-domain crossing check    | passes                                     |
+---------+-------------------------------------------+--------------------------------------------+
| DR-15   | start check of the ECO (eco1-start)       | passes on the clean rebuild with the same  |
|         |                                           | digest, and stops on a start with one      |
|         |                                           | register moved (run 28)                    |
+---------+-------------------------------------------+--------------------------------------------+
| DR-16   | frozen check of the ECO sign-off, hold at | passes with cells_moved 0 and 1 cell       |
|         | ff, clock check                           | added, hold +0.065 and +0.097 ns as in     |
|         |                                           | release 1.1, clock reports equal           |
+---------+-------------------------------------------+--------------------------------------------+
| DR-17   | ECO bench and own checks on the patched   | pass, and the gap assertions fail 9 of 12  |
|         | copy                                      | runs on release 1.1's RTL                  |
+---------+-------------------------------------------+--------------------------------------------+
| DR-18   | make signoff of both configurations       | passes, SIGNOFF PASS for spb and spb_eco1, |
|         |                                           | both in runs/signoff.csv                   |
+---------+-------------------------------------------+--------------------------------------------+
| DR-19   | scan shift on the ECO netlist, recovery   | pass, 8 chains, recovery +7.221 ns,        |
|         | and removal                               | removal +0.107 ns                          |
+---------+-------------------------------------------+--------------------------------------------+
| DR-20   | placement setup check, floorplan chain    | pass on the release 1.3 layout: 20 spare   |
|         | check, scan shift, clock check at ss, tt  | flops in the chains (1,037 to 1,038 flops  |
|         | and ff                                    | a chain), scan shift through 8 chains,     |
|         |                                           | clk_sftx 2.419 and clk_sfrx 2.277 ns at ss |
|         |                                           | (run 34)                                   |
+---------+-------------------------------------------+--------------------------------------------+
| DR-21   | clock-gate table on the RTL and the       | the table passes on both (644 of 644       |
|         | netlist, survivor proofs and searches     | samples) and fails on the clk_sfrx gate-   |
|         |                                           | enable mutant; no survivor proved, each    |
|         |                                           | survivor's difference traced, the FIFO     |
|         |                                           | reader block now caught by the bench (runs |
|         |                                           | 31 and 34)                                 |
+---------+-------------------------------------------+--------------------------------------------+
| DR-22   | far end's judge at the clk_sftx           | the judge fails on a transmitter drained   |
|         | acknowledge, clock_stops                  | with a frame open and passes on the RTL;   |
|         |                                           | the traced trial passes at every lead (run |
|         |                                           | 33)                                        |
+---------+-------------------------------------------+--------------------------------------------+
| DR-23   | bench run time, recorded sweep            | twelve runs 35.5 s in Verilator against 40 |
|         |                                           | s (run 34); the sweep passed 480 clk_sftx  |
|         |                                           | stops (run 33)                             |
+---------+-------------------------------------------+--------------------------------------------+
| DR-24   | README and ECO notes                      | both state base-layer changes only, the    |
|         |                                           | last run at release 1.2, and no mapping    |
|         |                                           | onto spares                                |
+---------+-------------------------------------------+--------------------------------------------+
| DR-25   | removal at ff in each plan and the        | +0.12 ns after the stage's repair in every |
|         | release run                               | plan; +0.116 ns at ff in the release run   |
|         |                                           | (runs 37 and 39)                           |
+---------+-------------------------------------------+--------------------------------------------+
| DR-26   | equivalence and gating setup at ss        | equiv passed with two inverters behind     |
|         |                                           | every gate; gating setup +5.016 ns at ss   |
|         |                                           | (run 39)                                   |
+---------+-------------------------------------------+--------------------------------------------+
| DR-27   | the flow's and sign-off's worst 20 hold   | within 18.3 and 9.1 ps (run 36); shift     |
|         | paths, shift hold at ff                   | hold at ff +0.107 ns, AHB pins +0.352 ns   |
|         |                                           | in and +0.376 ns out; hclk's cell derived  |
|         |                                           | again (runs 37 and 39)                     |
+---------+-------------------------------------------+--------------------------------------------+
| DR-28   | power table of the plans, clock_power_mw  | target 12.5 mW derived in the              |
|         |                                           | Specification, section 2.3, before         |
|         |                                           | routing; 11.5 mW in the release run (runs  |
|         |                                           | 37 and 39)                                 |
+---------+-------------------------------------------+--------------------------------------------+
| DR-29   | congestion map before and after, plans on | corner 104 to 105 % before, 59 % after;    |
|         | the new placement                         | the plans judged again on the new          |
|         |                                           | placement (runs 37 and 38)                 |
+---------+-------------------------------------------+--------------------------------------------+
| DR-30   | candidates counted as spare functions,    | fix D taken: 14 spares in five groups, no  |
|         | the spare mapping, its stop on a trial    | spare flop, 68 pins moved; fix C beyond    |
|         | input                                     | reach, the cone stage's copy 181 cells;    |
|         |                                           | the mapping stopped with an 80 um reach    |
|         |                                           | and named the gate (run 41)                |
+---------+-------------------------------------------+--------------------------------------------+
| DR-31   | the check per link period in the bench of | fails reset_sftx, clock_stops and protocol |
|         | ECO 2                                     | on release 1.4's RTL, passes 12 of 12 runs |
|         |                                           | with the fix; four mutants of the fix      |
|         |                                           | killed (run 40)                            |
+---------+-------------------------------------------+--------------------------------------------+
| DR-32   | hold of the mapped paths before routing   | +1.156 ns before routing and +1.128 ns     |
|         | and after extraction, the repair stage    | after, at ff; the repair stage needed no   |
|         |                                           | repair; hold at ff +0.1015 and +0.1054 ns  |
|         |                                           | (run 41)                                   |
+---------+-------------------------------------------+--------------------------------------------+
| DR-33   | trial route, net comparison, GDS          | new wires on mcon to met2, via2 to met4    |
|         | comparison with li1 held, sign-off's      | changed by removed wires; every untouched  |
|         | frozen check                              | net equal; li1 held, and the comparison    |
|         |                                           | fails with met1 held; frozen: 0 cells      |
|         |                                           | added, removed, moved or resized, 130 nets |
|         |                                           | rerouted, via4 and met5 held (runs 41 and  |
|         |                                           | 42)                                        |
+---------+-------------------------------------------+--------------------------------------------+
| DR-34   | the ECO paths' report at ss and ff        | worst ECO path +1.989 ns at ss (release    |
|         |                                           | 1.4 +3.981 ns), every mode and corner      |
|         |                                           | passing (runs 41 and 42)                   |
+---------+-------------------------------------------+--------------------------------------------+
