#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

import decoder
import receiver
import runs
import standard as std
import transmitter as tx
from runs import Entry, Run

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCALE = 11
NOISE = 45
QUIET = 1000      # cycles without os_valid before the counters are read; windows leave 227 apart


def lanes(seed, noise=NOISE):
    return [
        tx.Lane(seed * 10 + 1, 900, np.exp(0.4j), 0.45, 5.5, noise),
        tx.Lane(seed * 10 + 2, 900, 0.8 * np.exp(-1.2j), 0.6, 9.1, noise),
    ]


def start(run, entries=(), fic=True, fast=False, scale=SCALE):
    """Lane rate, register writes and the first commit."""
    if fast:
        run.lane_rate(True)
    run.axi_read(runs.ID, 0x43444543, comment="ID")
    run.write_ctrl(True, True, fic, scale)
    for index, entry in enumerate(entries):
        run.write_entry(index, entry)
    run.commit()


def frames(run, count, until=None, options=None):
    """Send symbols up to the end of frame count - 1, or up to symbol until of frame count.

    options maps (frame, symbol) to keyword arguments of Run.symbol.
    """
    options = options or {}
    while run.frame < count or (until is not None and run.frame == count and run.symbol_number <= until):
        key = (run.frame, run.symbol_number)
        arguments = dict(options.get(key, {}))
        following = (run.frame, run.symbol_number + 1)
        if run.symbol_number == 76 or arguments.get("ends_frame"):
            following = (run.frame + 1, 1)
        # A late lane after a short symbol would still deliver the old burst when the new one
        # starts, and the combiner would count part of it, so the symbol before is whole.
        if any(options.get(following, {}).get("late", ())):
            arguments.setdefault("whole", True)
        run.symbol(**arguments)


def counter_checks(run, names):
    values = dict(crc_fail=(runs.CRC_FAIL_COUNT, "crc_fail"), fib=(runs.FIB_COUNT, "fib"),
                  frame=(runs.FRAME_COUNT, "frame"), lost=(runs.SYMBOL_LOST_COUNT, "lost"),
                  omitted=(runs.BLOCK_DROP_COUNT, "omitted"), overrun=(runs.OVERRUN_COUNT, "overrun"))
    for name in names:
        address, key = values[name]
        run.axi_read(address, run.counts[key] & 0xFFFF, 0xFFFF, comment=f"{name} count")


def finish(run, names=("crc_fail", "fib")):
    run.idle(QUIET, 200000)
    counter_checks(run, names)
    run.end()
    return run


# PROFILES USED BY THE RUNS

EEP_1A_8K = std.eep_a(1, 1)
EEP_3A_8K = std.eep_a(3, 1)
EEP_4A_8K = std.eep_a(4, 1)
EEP_4A_16K = std.eep_a(4, 2)
EEP_4A_24K = std.eep_a(4, 3)
UEP_3_32K = std.uep_32k(3)
# Not a profile of the standard's tables: 156 coded bits in 3 CU, so the decoder skips 36 padding bits.
PADDED_3CU = std.Profile("PI 1 in 3 CU with padding", 128, [(4, 1)], 3)
# Not in the tables either: one block of 32 bits at PI 5 fills a single CU.
ONE_CU = std.Profile("PI 5 in 1 CU", 32, [(1, 5)], 1)


# RUNS

def workload(seed, table=None):
    """Real lane rate, FIC and two subchannels of 36 CU in all, with noise that the code must correct."""
    services = [tx.Service(11, 0, UEP_3_32K, seed), tx.Service(12, 24, EEP_1A_8K, seed)]
    entries = [Entry(0, UEP_3_32K, 11, 0), Entry(24, EEP_1A_8K, 12, 1152)]
    run = Run("workload", seed, services, lanes(seed, noise=230), table=table)
    start(run, entries, fic=True)
    frames(run, 1)
    return finish(run, ("crc_fail", "fib", "frame"))


def capacity(seed, table=None):
    """Both lanes at the core rate, and the only FIGURE symbol_cycles."""
    run = Run("capacity", seed, [], lanes(seed), table=table)
    start(run, fic=False, fast=True)
    run.symbol()
    run.symbol(new=True)
    run.symbol(new=True)
    run.figure()
    # A whole symbol at the core rate pops 1,536 carriers, one a cycle at most.
    run.axi_read(runs.SYMBOL_CYCLES, 0x400, 0xFC00, comment="SYMBOL_CYCLES between 1,024 and 2,047")
    run.end()
    return run


def start_errors(profile, table=None, steps=10):
    """Coded positions of half the sign differences between the start in state 0 and the nearest
    path from a start in states 4 to 63 whose decoded bits differ and which rejoins within steps."""
    keep = profile.mask(table).astype(bool)
    coded_index = np.cumsum(keep) - 1
    keep = keep.reshape(-1, 4)[:steps]
    nearest = None
    for start_state in range(4, 64):
        for pattern in range(1 << steps):
            inputs = [(pattern >> (steps - 1 - step)) & 1 for step in range(steps)]
            state = start_state
            differences = []
            for step, bit in enumerate(inputs):
                following = (bit << 5) | (state >> 1)
                if step == 6 and state == 0:
                    break
                for branch in range(4):
                    if keep[step, branch] and decoder.SIGNS[following, state & 1, branch] < 0:
                        differences.append(4 * step + branch)
                state = following
            else:
                if state == 0 and (nearest is None or len(differences) < len(nearest)):
                    nearest = differences
    return sorted(coded_index[nearest[:len(nearest) // 2]])


def fic_crc(seed, table=None):
    """FIBs that pass and fail their CRC, chosen sign errors at the start of the first codeword, and lost FIC symbols."""
    pattern = lambda frame, index: index not in (1, 5, 6, 11)
    run = Run("fic_crc", seed, [], lanes(seed), pattern, table=table)
    run.transmitter.fic_errors[(0, 0)] = start_errors(std.FIC_PROFILE, table)
    start(run, fic=True, fast=True)

    # Lane A misses part of the phase reference, so lane B alone is used in symbol 2, and lane B
    # stops in it. Symbol 2 is lost while lane A refreshes its reference, and symbol 3 is received
    # from lane A alone. No codeword is open, so codewords 0 and 1 are owed whatever the decoder's
    # timing, and codewords 2 and 3 are decoded.
    lose_symbol_2 = {1: dict(stop=(800, runs.WHOLE)), 2: dict(stop=(runs.WHOLE, 800), gap=runs.IDLE_GAP)}
    options = {(frame, number): value for frame in (1, 2) for number, value in lose_symbol_2.items()}

    # Frame 2 also loses symbol 4 to both lanes stopping, while codeword 2 is open from symbol 3. The
    # decoder has long sent the 10 windows that its first 512 steps allow, so FIB 6 is whole, FIB 7
    # is cut after 2 words, and FIB 8 and codeword 3 are omitted.
    options[(2, 4)] = dict(stop=(1200, 1200), gap=runs.IDLE_GAP)

    # Frame 3 loses symbol 3 in the same way one symbol later. Lane A stops in symbol 2, which is
    # decoded from lane B alone, and lane B stops in symbol 3. Codeword 1 is open from symbol 2,
    # whose 768 values complete 256 steps, so FIB 3 is cut after 2 words and FIBs 4 and 5 are
    # omitted with codeword 2. Symbol 4 is decoded from lane A alone.
    options[(3, 2)] = dict(stop=(800, runs.WHOLE))
    options[(3, 3)] = dict(stop=(runs.WHOLE, 800), gap=runs.IDLE_GAP)

    # CUTS sums the words of all cut FIBs, so it is also read once frame 2's filler has left, to
    # tell 2 and 2 words from 1 and 3.
    options[(3, 1)] = dict(after=Run.cuts)
    frames(run, 3, until=4, options=options)
    run.idle(QUIET, 200000)
    counter_checks(run, ("crc_fail", "fib", "omitted", "lost", "overrun"))
    run.cuts()
    run.end()
    return run


def subchannels(seed, table=None):
    """UEP and EEP subchannels of 36 CU checked after the 15-CIF delay, then rst_cfg_n alone and an entry change."""
    replacement = EEP_3A_8K
    services = [tx.Service(31, 0, UEP_3_32K, seed), tx.Service(32, 24, EEP_1A_8K, seed),
                tx.Service(33, 36, replacement, seed)]
    first = [Entry(0, UEP_3_32K, 31, 0), Entry(24, EEP_1A_8K, 32, 1152)]
    run = Run("subchannels", seed, services, lanes(seed, noise=170), table=table)
    start(run, first, fic=False, fast=True)
    run.ready(1, 64)

    def cfg_reset(run):
        run.wait(4000)
        run.reset_cfg()
        run.axi_read(runs.ID, 0x43444543, comment="first access after the cfg reset")
        run.axi_read(runs.CTRL, 0, comment="registers cleared")

    def change(run):
        run.write_ctrl(True, True, False, SCALE)
        run.write_entry(0, first[0])
        run.write_entry(1, Entry(36, replacement, 33, 1152))
        run.commit()

    options = {(3, 41): dict(after=cfg_reset), (3, 60): dict(after=change)}
    frames(run, 4, until=5, options=options)
    run.ready(0)
    return finish(run, ("frame",))


PAIR_WORDS = sorted({word for distance, _, _, word in receiver.staging_pairs() if distance <= 4})


def staging_pairs(seed, table=None):
    """Staging words read back after symbols at both lane rates, with lane offsets and one lane alone."""
    run = Run("staging_pairs", seed, [], lanes(seed), table=table)
    start(run, fic=False)
    run.symbol()
    run.symbol(diag="all")
    run.symbol(offset=32, diag=PAIR_WORDS)
    run.lane_rate(True)
    run.symbol(diag="all")
    run.symbol(offset=-32, diag=PAIR_WORDS)
    run.symbol(lanes=(False, True), diag=PAIR_WORDS)
    run.symbol(diag=PAIR_WORDS)
    run.symbol(diag=PAIR_WORDS)
    run.end()
    return run


def lane_faults(seed, table=None):
    """Bursts 32 carriers apart in both orders, a lane absent, a lane stopping, a late lane discarded, a lane pausing."""
    run = Run("lane_faults", seed, [], lanes(seed), table=table)
    start(run, fic=False, fast=True)
    sample = [16, 24, 41, 92, 142, 155, 175, 196, 258, 307]
    run.symbol()
    run.symbol(offset=32, diag=sample)
    run.symbol(offset=-32, diag=sample)
    run.symbol(lanes=(True, False), diag=sample)
    run.symbol(diag=sample)
    run.symbol(diag=sample)
    run.symbol(stop=(700, runs.WHOLE), diag=sample)
    run.symbol(diag=sample)
    run.symbol(stop=(runs.WHOLE, 800), diag=sample)
    run.symbol(diag=sample)
    run.symbol(offset=64, late=(False, True), diag=sample)
    run.symbol(diag=sample)
    run.symbol(new=True, offset=-64, late=(True, False))
    run.symbol(new=True, lanes=(False, True), stop=(runs.WHOLE, 900))
    run.symbol(new=True)
    run.symbol(diag=sample)
    # Lane A leads by 32 carriers when lane B stops, so lane A's FIFO overflows unless lane B is
    # dropped by the 16-entry stall rule, well before the 32-cycle silence.
    run.symbol(offset=32, stop=(runs.WHOLE, 800), diag=sample)
    run.symbol(diag=sample)
    # Lane A ends its burst after 300 carriers, so it has left the symbol and holds its next marker
    # when lane B pauses for 24 cycles and goes on. Lane B stays in the symbol, which is received
    # whole, because only the 32-cycle silence rule applies to it. Lane A stops 40 carriers into
    # its next burst, short of the 48 that would end lane B's symbol.
    run.symbol(new=True, short=(300, runs.WHOLE), pause=(None, (312, 24)))
    run.symbol(new=True, stop=(40, runs.WHOLE), diag=sample)
    run.sync_lanes()
    run.axi_read(runs.LANE_A_DROP_COUNT, run.counts["drop"][0], 0xFFFF, comment="lane A drops")
    run.axi_read(runs.LANE_B_DROP_COUNT, run.counts["drop"][1], 0xFFFF, comment="lane B drops")
    counter_checks(run, ("lost",))
    run.end()
    return run


def overrun(seed, table=None):
    """FIB and MSC passes cut by the next burst, also where it starts a new table, os_ready held low across selected symbols and across a whole frame, and os_err on the frames after."""
    # The frame (582 trellis steps) must not fit into the decoder while the stream is stalled, so
    # that the stall stops the pass and the next burst cuts it after words have left.
    # Entry 0 holds one CU ahead of entry 1, so the pass has issued all of it before either cut,
    # and its frames must come out clean from CIF 15 on.
    services = [tx.Service(42, 0, ONE_CU, seed), tx.Service(41, 1, EEP_4A_24K, seed)]
    run = Run("overrun", seed, services, lanes(seed), table=table)
    start(run, [Entry(0, ONE_CU, 42, 0), Entry(1, EEP_4A_24K, 41, 48)], fic=True, fast=True)

    def stall(run):
        run.stall(True)

    def release(run):
        run.stall(False)

    def fic(on):
        def write(run):
            run.write_ctrl(True, True, on, SCALE)
            run.commit()
        return write

    def fic_counts(run):
        counter_checks(run, ("overrun", "omitted", "fib"))

    # Entry 2 holds only the last CU of a CIF, which the pass scans last, for one CIF. The commit
    # that clears it acts at the boundary whose burst, sent without a gap, cuts that pass before
    # it reaches the CU.
    late_entry = Entry(863, ONE_CU, 43, 624)

    def add_late_entry(run):
        run.write_entry(2, late_entry)
        run.commit()

    def clear_late_entry(run):
        run.write_entry(2, None)
        run.commit()

    # os_ready is held low from symbol 2 to the end of the burst of symbol 4. The burst of symbol 3
    # cuts FIB 0 after its first words, and that of symbol 4 cuts a pass whose blocks cannot start.
    # FIC decoding is turned off at symbol 5 of frame 0 and on again at symbol 59.
    options = {
        (0, 1): dict(after=stall),
        (0, 2): dict(gap=run.decode_gap(runs.STREAM_FULL_STEPS)),
        (0, 3): dict(gap=runs.IDLE_GAP),
        (0, 4): dict(release=True, after=fic(False)),
        (0, 5): dict(gap=1500, cut="omitted", done=(0,)),
        (0, 22): dict(after=stall),
        (0, 23): dict(done=(0,)),
        (0, 24): dict(short=runs.SHORT, after=release),
        (0, 45): dict(after=fic(True)),
    }

    # Frame 1 repeats the FIC stall, but os_ready stays low across the burst of symbol 5, which cuts
    # the pass of symbol 4 and starts the CIF at which FIC decoding is turned off. Codeword 3 started
    # under FIC decoding, so its FIBs are owed.
    options.update({
        (1, 1): dict(after=stall),
        (1, 2): dict(gap=run.decode_gap(runs.STREAM_FULL_STEPS)),
        (1, 3): dict(gap=runs.IDLE_GAP),
        (1, 4): dict(gap=runs.IDLE_GAP, after=fic(False)),
        (1, 5): dict(release=True),
        (1, 6): dict(after=fic_counts),
        (1, 7): dict(after=add_late_entry),
        (1, 24): dict(after=clear_late_entry),
        (1, 40): dict(gap=0, cut="omitted"),
    })
    frames(run, 4, until=23, options=options)
    run.idle(QUIET, 200000)
    counter_checks(run, ("overrun", "omitted", "fib", "crc_fail"))
    run.cuts()

    # WHOLE FRAME STALLED
    # FIC decoding alone from CIF 18, so that nothing is decoded before the stall.
    run.write_ctrl(True, True, True, SCALE)
    run.write_entry(0, None)
    run.write_entry(1, None)
    run.commit()

    # Entry 0 is left out, because its one-word frame reaches the decoder whole before the held
    # stream stops it, and whether the next one does as well depends on the decoder's buffering.
    # Entry 2 holds the last CU of the symbol, which the stopped pass never reaches, so its frames
    # are owed. The table takes effect at CIF 20 and turns FIC decoding off after frame 5.
    def stall_table(run):
        run.write_ctrl(True, True, False, SCALE)
        run.write_entry(1, Entry(1, EEP_4A_24K, 41, 48))
        run.write_entry(2, Entry(47, ONE_CU, 44, 624))
        run.commit()

    # read after a whole burst, which leaves no junk to wait for
    def released(run):
        run.idle(QUIET, 200000)
        counter_checks(run, ("overrun", "omitted", "fib"))
        run.cuts()

    # os_ready is held low from the phase reference of frame 5 to that of frame 6. FIB 0 takes the
    # three free FIFO places and ends with the filler word, and every later block of the frame is
    # omitted. The CIF 20 pass gets the time to fill the decoder before it is cut.
    options.update({
        (4, 59): dict(after=stall_table),
        (5, 1): dict(after=stall),
        (5, 2): dict(gap=run.decode_gap(runs.STREAM_FULL_STEPS)),
        (5, 3): dict(gap=runs.IDLE_GAP),
        (5, 4): dict(gap=runs.IDLE_GAP),
        (5, 5): dict(gap=run.decode_gap(runs.STREAM_FULL_STEPS), cut="omitted"),
        (5, 23): dict(gap=runs.IDLE_GAP, cut="omitted"),
        (5, 41): dict(gap=runs.IDLE_GAP, cut="omitted"),
        (5, 59): dict(gap=runs.IDLE_GAP, cut="omitted"),
        (6, 1): dict(release=True),
        (6, 4): dict(after=released),
    })
    frames(run, 6, until=5, options=options)
    run.idle(QUIET, 200000)
    counter_checks(run, ("overrun", "omitted", "frame"))
    run.end()
    return run


def table_change(seed, table=None):
    """Commits act at the next CIF boundary, writes made after the commit and rst_cfg_n never do, undecodable frames are omitted."""
    services = [tx.Service(51, 0, EEP_4A_8K, seed)]
    run = Run("table_change", seed, services, lanes(seed), table=table)
    # Entry 1 has a PI of 25, so each of its frames is refused whole and counted as omitted.
    start(run, [Entry(0, EEP_4A_8K, 51, 0), Entry(8, runs.Undecodable(6, 25, 4), 50, 192)], fic=False, fast=True)

    # The uncommitted writes follow the acknowledge, before the boundary at symbol 23 that activates
    # the commit. That boundary must take the table as it stood at the commit, not the live registers.
    def renumber_then_write(run):
        run.write_entry(0, Entry(0, EEP_4A_8K, 52, 0))
        run.commit()
        run.write_entry(0, Entry(0, EEP_4A_8K, 53, 0))
        run.write_entry(1, Entry(8, EEP_4A_8K, 54, 192))

    def cfg_reset(run):
        run.wait(1000)
        run.reset_cfg()
        run.axi_read(runs.COMMIT, 0, comment="first access after the cfg reset: no commit pending")

    options = {(0, 10): dict(after=renumber_then_write), (0, 45): dict(after=cfg_reset)}
    frames(run, 1, until=5, options=options)
    return finish(run, ("frame", "omitted"))


def resets(seed, table=None):
    """Each lane reset, rst_cfg_n and rst_core_n alone in mid-traffic, each followed at once by an access."""
    services = [tx.Service(71, 0, EEP_4A_8K, seed)]
    run = Run("resets", seed, services, lanes(seed), table=table)
    # The 582 trellis steps of this frame leave the decoder's step count inside the range in which
    # a count kept through the core reset would start the first FIC traceback before its steps exist.
    start(run, [Entry(0, EEP_4A_24K, 35, 0)], fic=False, fast=True)

    def mid_burst(pins, comment):
        def reset(run):
            run.wait(600)
            run.reset(pins, 40, comment)
            run.sync_lanes()
        return reset

    def lane_b_before_burst(run):
        run.wait(run.decode_gap(1030))
        run.reset(runs.RESET_FB, 40, "rst_fb_n alone; the next burst follows at once")

    def cfg(run):
        run.wait(4000)
        run.reset_cfg()
        run.axi_read(runs.ID, 0x43444543, comment="first access after the cfg reset")
        run.axi_read(runs.CTRL, 0, comment="CTRL cleared")

    def core(run):
        run.wait(300)
        run.reset_core()
        run.axi_read(runs.FIB_COUNT, 0, 0xFFFF, comment="first access after the core reset")
        run.axi_read(runs.STATUS, 0, 0x7, comment="no frame sync, no lane usable")
        run.sync_lanes()
        run.write_ctrl(True, True, True, SCALE)
        run.write_entry(0, Entry(0, EEP_4A_8K, 71, 0))
        run.commit()

    options = {
        (0, 6): dict(new=True, nowait=True, after=core),
        (1, 2): dict(nowait=True, dropped=(600, None), reset_during=(True, False),
                     after=mid_burst(runs.RESET_FA, "rst_fa_n alone in mid-burst")),
        (1, 3): dict(gap=0, after=lane_b_before_burst),
        (1, 4): dict(dropped=(None, 0), after=cfg),
        (2, 2): dict(nowait=True, dropped=(None, 600), reset_during=(False, True),
                     after=mid_burst(runs.RESET_FB, "rst_fb_n alone in mid-burst")),
    }

    # Frame 2 runs to symbol 4, because codeword 2 starts in symbol 3 and its first FIB would
    # otherwise leave with no expected block for it.
    frames(run, 2, until=4, options=options)
    run.idle(QUIET, 200000)
    run.axi_read(runs.FRAME_COUNT, 0, 0xFFFF, source=2, comment="frames since the core reset")
    run.axi_read(runs.LANE_A_DROP_COUNT, run.counts["drop"][0], 0xFFFF, comment="lane A drops")
    run.axi_read(runs.LANE_B_DROP_COUNT, run.counts["drop"][1], 0xFFFF, comment="lane B drops")
    run.end()
    return run


def counters(seed, table=None):
    """Counters after drops in consecutive cycles, lost and unsynchronised symbols, and frames sent."""
    services = [tx.Service(81, 0, EEP_4A_8K, seed)]
    run = Run("counters", seed, services, lanes(seed), table=table)
    start(run, [Entry(0, EEP_4A_8K, 81, 0)], fic=False, fast=True)
    run.frame = -1
    run.symbol_number = 74
    options = {
        (0, 2): dict(new=True, offset=64, late=(False, True)),
        (0, 3): dict(new=True, offset=-64, late=(True, False)),
        (0, 4): dict(new=True, offset=-70, late=(True, False)),
        (0, 10): dict(short=8),
        (0, 30): dict(new=True, offset=80, late=(False, True)),
    }
    frames(run, 1, until=1, options=options)
    run.idle(QUIET, 200000)
    run.axi_read(runs.LANE_A_DROP_COUNT, run.counts["drop"][0], 0xFFFF, comment="lane A drops")
    run.axi_read(runs.LANE_B_DROP_COUNT, run.counts["drop"][1], 0xFFFF, comment="lane B drops")
    run.axi_read(runs.OVERRUN_COUNT, 0, 0xFFFF, comment="no overrun")
    run.axi_read(runs.BLOCK_DROP_COUNT, 0, 0xFFFF, comment="no block omitted")
    run.axi_read(runs.FIB_COUNT, 0, 0xFFFF, comment="no FIB")
    counter_checks(run, ("frame", "lost"))
    run.wait(40000)
    run.axi_read(runs.STATUS, 1, 1, comment="frame sync held 40,000 cycles after the last marker")
    run.end()
    return run


def review_cases(seed, table=None):
    """A lost symbol flagging 16 frames, uncommitted entries, commit parity under rst_cfg_n, an early phase reference, sync lost to a silence in a frame, a lane reset, a silence after symbol 76 and a burst after symbol 76 without the phase-reference flag."""
    # CUs 45 to 47, so that the entry ends on the last CU of its symbol.
    services = [tx.Service(61, 45, PADDED_3CU, seed)]
    entry = Entry(45, PADDED_3CU, 61, 0)
    run = Run("review_cases", seed, services, lanes(seed), table=table)
    start(run, [entry], fic=False, fast=True)

    def second_commit(run):
        run.write_ctrl(True, True, False, SCALE)
        run.commit()

    def cfg_reset_and_uncommitted(run):
        run.wait(3000)
        run.reset_cfg()
        run.write_entry(1, Entry(24, EEP_4A_8K, 62, 1152))
        run.write_entry(0, Entry(0, EEP_3A_8K, 61, 0))

    def real_rate(run):
        run.lane_rate(False)

    # The transmission starts frame 5 after symbol 41 of frame 4, once the CIF 18 frame has left.
    # The phase reference ends frame sync and gains it at once, so STATUS keeps frame sync, but the
    # loss marks every entry's history. CIFs 18 and 19 are never sent whole, and the frames of CIFs
    # 20 to 22 carry os_err although the entry's own history is clean.
    def before_early_reference(run):
        run.wait(100)
        counter_checks(run, ("lost",))

    def early_reference(run):
        run.wait(100)
        run.axi_read(runs.STATUS, run.status(), 0x7, comment="frame sync held over the early phase reference")

    # read once the CIF 20 frame has left
    def after_early_reference(run):
        run.idle(QUIET, 200000)
        counter_checks(run, ("lost", "omitted", "frame"))

    # Symbol 43 reaches neither lane. Both lanes stay enabled, and symbol 42 goes at the real rate
    # so that their clocks keep running, which leaves the time-out as the only way to lose sync.
    def silence(run):
        run.wait_quiet(runs.SYMBOL_LIMIT - 3600)
        run.axi_read(runs.STATUS, run.status(), 0x7, comment="frame sync still held before the time-out")
        run.wait_quiet(runs.SYMBOL_LIMIT + 2100)
        run.axi_read(runs.STATUS, run.status(), 0x7, comment="frame sync lost to the time-out, both lanes usable")
        run.burst_fast = True  # later whole bursts at the core rate again

    def lost_so_far(run):
        run.wait(100)
        counter_checks(run, ("lost",))

    def lane_b_off(run):
        run.write_ctrl(True, False, False, SCALE)
        run.write_entry(0, entry)
        run.write_entry(1, None)
        run.commit()

    def lane_a_reset(run):
        run.wait(500)
        run.reset(runs.RESET_FA, 200, "rst_fa_n with lane B disabled")
        run.sync_lanes()

    # Nothing follows symbol 76 of frame 10 for longer than the null time-out. Symbol 76 goes whole
    # at the real rate, so that the lane clocks keep running, and lane A stays enabled throughout.
    def null_silence(run):
        run.wait_quiet(runs.NULL_LIMIT - runs.TIMEOUT_GUARD)
        run.axi_read(runs.STATUS, run.status(), 0x7, comment="frame sync held after symbol 76, past the in-frame limit")
        run.wait_quiet(runs.NULL_LIMIT + runs.TIMEOUT_GUARD)
        run.axi_read(runs.STATUS, run.status(), 0x7, comment="frame sync lost to the time-out after symbol 76")
        counter_checks(run, ("lost",))
        run.burst_fast = True

    def regained(run):
        run.axi_read(runs.STATUS, run.status(), 0x7, comment="frame sync regained at the phase reference")

    # An extra burst without the phase-reference flag follows symbol 76 of frame 11. Its start ends
    # frame sync, and it counts as a symbol out of sync once it has ended. Symbol 76 goes whole, so
    # that lane A has a valid reference in the extra burst, which would then be received whole if
    # it were counted in sync.
    def unflagged(run):
        run.wait(100)
        run.axi_read(runs.STATUS, run.status(), 0x7, comment="frame sync lost to a start after symbol 76 without the flag")
        counter_checks(run, ("lost",))

    # The phase reference is short, so STATUS is read while its burst runs on.
    def reference_after_unflagged(run):
        run.wait(100)
        run.axi_read(runs.STATUS, run.status(), 0x7, comment="frame sync regained at the phase reference")

    options = {
        (0, 10): dict(after=second_commit),
        (0, 23): dict(new=True, stop=(800, 800)),
        (1, 5): dict(after=cfg_reset_and_uncommitted),
        (4, 41): dict(ends_frame=True, after=before_early_reference),
        (5, 1): dict(after=early_reference),
        (5, 22): dict(after=after_early_reference),
        (5, 41): dict(after=real_rate),
        (5, 42): dict(whole=True, gap=0, after=silence),
        (5, 43): dict(missed=True),
        # out of sync, so the entry's CUs in this symbol must not reach the decoder
        (5, 59): dict(new=True, after=lost_so_far),
        (9, 45): dict(after=lane_b_off),
        (9, 60): dict(new=True, nowait=True, dropped=(500, None), reset_during=(True, False), after=lane_a_reset),
        (10, 75): dict(after=real_rate),
        (10, 76): dict(whole=True, gap=0, after=null_silence),
        (11, 5): dict(after=regained),
        (11, 76): dict(whole=True),
        (12, 1): dict(after=reference_after_unflagged),
    }
    frames(run, 11, until=76, options=options)
    run.symbol(extra=True, whole=True, after=unflagged)
    frames(run, 12, until=5, options=options)
    run.idle(QUIET, 200000)
    counter_checks(run, ("lost", "omitted", "frame"))
    run.end()
    return run


# REGISTER MAP

ENTRY_MASKS = (0xBF3F03FF, 0x1FFF1FFF, 0x1FFF1FFF, 0x000007FF)
UNMAPPED = (0x018, 0x01C, 0x044, 0x0FC, 0x140, 0x204, 0x800, 0xFFC)


def rejected(entries):
    """STATUS[7:4] for a table of (start, size, base) or None, by the entry check rules."""
    bits = 0
    valid = []
    for index, entry in enumerate(entries):
        if entry is None:
            valid.append(None)
            continue
        start, size, base = entry
        sound = size > 0 and start + size <= 864 and base + 48 * size <= 1728
        overlap = any(other is not None and start < other[0] + other[1] and other[0] < start + size
                      or other is not None and base < other[2] + 48 * other[1] and other[2] < base + 48 * size
                      for other in valid)
        if not sound or overlap:
            bits |= 1 << index
        valid.append(entry if sound else None)
    return bits << 4


def registers(seed, table=None):
    """Read-back and byte strobes of every setting, unmapped and read-only addresses, and the entry check."""
    run = Run("registers", seed, [], lanes(seed), table=table)
    run.axi_read(runs.ID, 0x43444543, comment="ID")

    # read-back with byte strobes
    fields = [(runs.CTRL, 0x00001F07)] + [(0x100 + 0x10 * e + 4 * w, ENTRY_MASKS[w]) for e in range(4) for w in range(4)]
    for address, mask in fields:
        value = 0
        run.axi_write(address, 0, comment=f"clear 0x{address:03x}")
        for byte in range(4):
            lane = 0xFF << (8 * byte)
            run.axi_write(address, 0xFFFFFFFF, strobe=1 << byte, comment=f"ones in byte {byte} of 0x{address:03x}")
            value |= lane & mask
            run.axi_read(address, value, comment=f"0x{address:03x} reads 0x{value:08x}")
        for byte in (2, 0):
            run.axi_write(address, 0, strobe=1 << byte, comment=f"zeros in byte {byte} of 0x{address:03x}")
            value &= ~(0xFF << (8 * byte))
            run.axi_read(address, value, comment=f"0x{address:03x} reads 0x{value:08x}")

    # DIAG_ADDR: the DIAG command leaves the read done, and a write while busy would be ignored
    diag = runs.STAGING_BASE
    run.command([(runs.DIAG << 56) | diag, 0], f"diagnostic read of word {diag}, data not compared", 40)
    run.axi_read(runs.DIAG_ADDR, diag, comment="DIAG_ADDR reads the word")
    run.axi_write(runs.DIAG_ADDR, 0xFFFFFFFF, strobe=0x2, comment="ones in byte 1 of DIAG_ADDR")
    diag |= 0x700
    run.axi_read(runs.DIAG_ADDR, diag, comment=f"DIAG_ADDR reads 0x{diag:03x}")
    run.wait(100)
    run.axi_write(runs.DIAG_ADDR, 0, strobe=0x1, comment="zeros in byte 0 of DIAG_ADDR")
    diag &= 0x700
    run.axi_read(runs.DIAG_ADDR, diag, comment=f"DIAG_ADDR reads 0x{diag:03x}")
    run.wait(100)

    # a commit needs axi_wstrb[0]
    run.axi_write(runs.COMMIT, 1, strobe=0xE, comment="commit bit without its byte strobe")
    run.axi_read(runs.COMMIT, 0, comment="no commit requested")
    run.axi_read(runs.STATUS, 0, 0x100, comment="no commit pending")

    # read-only and unmapped addresses
    for address in (runs.ID, runs.STATUS, runs.FRAME_COUNT, 0x040):
        run.axi_write(address, 0xFFFFFFFF, comment=f"write to read-only 0x{address:03x} is ignored")
    run.axi_read(runs.ID, 0x43444543, comment="ID unchanged")
    run.axi_read(runs.FRAME_COUNT, 0, comment="FRAME_COUNT unchanged")
    for address in UNMAPPED:
        run.axi_write(address, 0xFFFFFFFF, response=2, comment=f"write to unmapped 0x{address:03x}")
        run.axi_read(address, 0, response=2, comment=f"read of unmapped 0x{address:03x}")
    run.axi_read(0x104, ENTRY_MASKS[1] & 0xFF00FF00, comment="entry 0 word 1 unchanged by the write to 0x204")

    # entry check: CU range, CU limit, region limit, size 0, region overlap with a rejected entry
    tables = [
        [(0, 8, 0), (4, 8, 480), (860, 8, 960), (100, 8, 1700)],
        [(0, 0, 0), (0, 8, 0), (8, 8, 200), (16, 8, 384)],
        [(856, 8, 1344), None, (0, 12, 0), None],
        [None, None, None, None],
    ]
    profile = EEP_4A_16K.register_fields()
    for entries in tables:
        for index, entry in enumerate(entries):
            start, size, base = entry if entry is not None else (0, 0, 0)
            words = [start | (size << 16) | (index << 24) | (int(entry is not None) << 31),
                     profile[0] | (profile[1] << 8) | (profile[2] << 16) | (profile[3] << 24),
                     profile[4] | (profile[5] << 8) | (profile[6] << 16) | (profile[7] << 24),
                     base]
            for word, data in enumerate(words):
                run.axi_write(0x100 + 0x10 * index + 4 * word, data, comment=f"entry {index} word {word}")
        run.axi_write(runs.COMMIT, 1, comment="commit")
        run.wait(40)
        run.axi_read(runs.COMMIT, 0, 1, comment="commit acknowledged")
        bits = rejected(entries)
        run.axi_read(runs.STATUS, bits, 0x1F1, comment=f"entries rejected 0x{bits >> 4:x}, no frame sync")

    # A commit request that the core cannot acknowledge during its reset holds back the next
    # COMMIT write, but not a write to a read-only register.
    run.reset(runs.RESET_CORE, 400, "rst_core_n held while the writes below run", background=True)
    run.wait(8)
    run.axi_write(runs.COMMIT, 1, comment="commit requested during the core reset", core_reset=True)
    run.axi_write(runs.ID, 0xFFFFFFFF, comment="write to ID not held back by the pending commit", core_reset=True)
    run.axi_read(runs.COMMIT, 1, comment="commit still pending")
    run.axi_write(runs.COMMIT, 1, comment="second commit held back until the first is acknowledged", core_reset=False)
    run.wait(40)
    run.axi_read(runs.COMMIT, 0, comment="second commit acknowledged")
    run.axi_read(runs.ID, 0x43444543, comment="ID unchanged")
    run.end()
    return run


OWED_SCALE = 8


def owed_fic(seed, table=None):
    """os_ready held low from frame 1 to symbol 5 of frame 4, which owes 15 FIC codewords, all counted in BLOCK_DROP_COUNT."""
    run = Run("owed_fic", seed, [], lanes(seed), table=table)
    start(run, fic=True, fast=True, scale=OWED_SCALE)

    def stall(run):
        run.stall(True)

    def released(run):
        run.idle(QUIET, 200000)
        counter_checks(run, ("overrun", "omitted", "fib", "crc_fail"))

    # Frame 0 leaves with the stream moving. FIB 0 of frame 1 takes the three free FIFO places, and
    # the whole decode gap lets the decoder stop behind it, so that the abort items of the cut pass
    # wait as well. Every later FIC pass then waits behind the owed codewords until the next burst
    # cuts it, and codewords 1 to 3 of frame 1 and the 12 of frames 2 to 4 fill the FIC count to 15.
    options = {(1, 1): dict(after=stall)}
    for frame in range(1, 5):
        for number in (2, 3, 4):
            if (frame, number) != (1, 2):
                options[(frame, number)] = dict(gap=runs.IDLE_GAP)
    options[(4, 5)] = dict(release=True, after=released)
    frames(run, 4, until=5, options=options)

    # How many words of FIB 0 leave before its filler depends on the decoder's queues. A filler
    # after 7 words makes an 8-word block that the bench cannot tell from a whole FIB, so os_err
    # is left open and CUTS is not read.
    fib = next(block for block in run.expected if block["tag"] == "frame 1 FIB 0 cut")
    fib["err"] = runs.ERR_EITHER_COMPARE_CLEAN
    fib["compare"] = False
    run.end()
    return run


# L1 = 4 at PI 2 leaves 84 of the 256 values of 4 CU as padding.
SMALL_4CU = std.Profile("PI 2 in 4 CU", 128, [(4, 2)], 4, padded=True)


def owed_stall(seed, table=None):
    """os_ready held low across 14 CIF boundaries, less than 15 CIFs, which owes 16 FIC codewords and 26 frames, all counted in BLOCK_DROP_COUNT."""
    # both entries in the last symbol of every CIF, at CU 816 + 5 and 820 + 5 + 11
    first_cu = 821
    second_cu = 836
    services = [tx.Service(21, first_cu, SMALL_4CU, seed), tx.Service(22, second_cu, SMALL_4CU, seed)]
    entries = [Entry(first_cu, SMALL_4CU, 21, 0), Entry(second_cu, SMALL_4CU, 22, 192)]
    run = Run("owed_stall", seed, services, lanes(seed), table=table)
    start(run, entries, fic=True, fast=True, scale=OWED_SCALE)
    run.frame = 1

    def hold(run):
        run.ready(2)

    # The held stream does not cut the pass of symbol 58 of frame 1. Entry 0's frame fills the
    # four FIFO places whole, and entry 1's frame is decoded and waits in the decoder until the
    # release. The model therefore takes the stall, with the stream already taken, from there on.
    def held(run):
        run.stalled = True
        run.stream_taken = True

    def released(run):
        run.idle(QUIET, 200000)
        counter_checks(run, ("overrun", "omitted", "fib", "frame"))
        run.cuts()

    # os_ready falls before symbol 50 of frame 1 and rises after the burst of symbol 22 of frame 5.
    # Every pass in between is cut before its first value. The pass of symbol 22 starts only
    # once the owed blocks have left, so it gets 1,000 cycles more than its decode gap.
    options = {(1, 49): dict(after=hold), (1, 58): dict(after=held)}
    for frame in range(1, 5):
        for number in (22, 40, 58, 76):
            if (frame, number) > (1, 58):
                options[(frame, number)] = dict(gap=runs.IDLE_GAP, cut="omitted")
    for frame in range(2, 6):
        for number in (2, 3, 4):
            options[(frame, number)] = dict(gap=runs.IDLE_GAP)
    steps = 2 * (SMALL_4CU.info_bits + 6)
    options[(5, 22)] = dict(release=True, gap=run.decode_gap(steps) + 1000)
    options[(5, 23)] = dict(after=released)
    frames(run, 5, until=23, options=options)
    run.end()
    return run


DIAG_WORD = 131


def diag_core_reset(seed, table=None):
    """A diagnostic read whose DIAG_ADDR write is followed at once by rst_core_n alone is served after the release with the word."""
    run = Run("diag_core_reset", seed, [], lanes(seed), table=table)
    start(run, fic=False, fast=True, scale=OWED_SCALE)
    run.symbol()
    run.symbol(diag=[DIAG_WORD])
    address = runs.STAGING_BASE + DIAG_WORD
    mask = receiver.staging_mask(DIAG_WORD)
    word = run.staging[DIAG_WORD] & mask

    # Each DIAG leaves the request toggle and the acknowledge at 1. The write toggles the request
    # back to 0, and the reset clears the acknowledge to 0 before the core has served it. The
    # reset lands a few core cycles after the write's handshake only when the bench raises bready
    # at once, so the sequence is repeated with several reset lengths.
    for cycles in (6, 26, 11, 17, 8, 22, 14, 6):
        run.axi_write(runs.DIAG_ADDR, address, core_reset=False, comment=f"DIAG_ADDR = {address}, read left open")
        run.reset(runs.RESET_CORE, cycles, f"rst_core_n alone for {cycles} before the read is served", background=True)
        run.wait(cycles + 100)
        run.axi_read(runs.STATUS, 1 << 10, 3 << 10, comment="read served after the release, data valid")
        run.axi_read(runs.DIAG_DATA, word, mask, comment=f"DIAG_DATA holds staging word {DIAG_WORD}")
        run.command([(runs.DIAG << 56) | address, (mask << 32) | word], f"staging word {DIAG_WORD}", 40)
    run.end()
    return run


# An owed FIC codeword leaves as one abort item, which the stream counts as its three FIBs.
FIC_OWED_LIMIT = 31


def owed_saturation(seed, table=None):
    """os_ready held low from frame 1 to symbol 5 of frame 9, which owes 35 FIC codewords, of which the count keeps 31."""
    run = Run("owed_saturation", seed, [], lanes(seed), table=table)
    start(run, fic=True, fast=True, scale=OWED_SCALE)

    def stall(run):
        run.stall(True)

    # The model counts all 35 owed codewords. The decoder keeps 31 of them and omits the other 4
    # without a count, so BLOCK_DROP_COUNT reads FIBs 1 and 2 of frame 1 and 31 codewords of 3 FIBs.
    def released(run):
        run.idle(QUIET, 200000)
        run.counts["omitted"] = 2 + 3 * FIC_OWED_LIMIT
        counter_checks(run, ("overrun", "omitted", "fib", "crc_fail"))

    # The same stall as owed_fic, held for five frames more. Codewords 1 to 3 of frame 1 and the
    # 32 of frames 2 to 9 are owed. The count reaches 31 at symbol 4 of frame 8, so the four
    # codewords of frame 9 find it full.
    options = {(1, 1): dict(after=stall)}
    for frame in range(1, 10):
        for number in (2, 3, 4):
            if (frame, number) != (1, 2):
                options[(frame, number)] = dict(gap=runs.IDLE_GAP)
    options[(9, 5)] = dict(release=True, after=released)
    frames(run, 9, until=5, options=options)

    fib = next(block for block in run.expected if block["tag"] == "frame 1 FIB 0 cut")
    fib["err"] = runs.ERR_EITHER_COMPARE_CLEAN
    fib["compare"] = False
    run.end()
    return run


RUNS = [workload, capacity, fic_crc, subchannels, staging_pairs, lane_faults, overrun, table_change, resets,
        counters, review_cases, registers, owed_fic, owed_stall, diag_core_reset, owed_saturation]


def readme(rows, num_acs):
    lines = [
        "Bench cases",
        "===========",
        "",
        "Every file in this folder is generated by ``python3 model/gen_cases.py``, which rebuilds the folder",
        "exactly from fixed seeds. Do not edit the files by hand. The formats and the test plan are in",
        "doc/verification.rst. The gaps after decoded symbols are sized for NUM_ACS = {}.".format(num_acs),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - run",
        "     - what it checks",
        "     - carrier blocks",
        "     - blocks expected (clean)",
        "     - core cycles",
        "     - kbyte",
    ]
    for name, doc, blocks, expected, clean, cycles, size in rows:
        lines += [f"   * - ``{name}``", f"     - {doc}", f"     - {blocks}", f"     - {expected} ({clean})",
                  f"     - {cycles:,}", f"     - {size}"]
    total = sum(row[5] for row in rows)
    lines += ["", f"The runs take {total:,} core cycles of bursts, gaps and register accesses together.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files.")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--num-acs", type=int, default=4, choices=(2, 4, 8),
                        help="decoder size that the gaps after decoded symbols are sized for")
    parser.add_argument("--wrong-puncturing", type=int, metavar="PI",
                        help="move the last kept bit of V_PI at the transmitter, to see the loopback fail")
    args = parser.parse_args()

    runs.NUM_ACS = args.num_acs
    table = None
    if args.wrong_puncturing:
        table = dict(std.PUNCTURING_VECTORS)
        bits = table[args.wrong_puncturing].replace(" ", "")
        last = bits.rindex("1")
        moved = bits[:last] + "0" + bits[last + 1:] if last == 31 else bits[:last] + "01" + bits[last + 2:]
        if last == 31:
            moved = moved[:30] + "1" + moved[31:] if moved[30] == "0" else moved[:29] + "1" + moved[30:]
        table[args.wrong_puncturing] = moved

    rows = []
    for index, build in enumerate(RUNS):
        if args.only and build.__name__ not in args.only:
            continue
        run = build(1000 + index, table)
        folder = args.out / run.name
        run.write(folder)
        size = sum(path.stat().st_size for path in folder.iterdir()) // 1024
        clean = sum(1 for block in run.expected if block["err"] == runs.ERR_LOW and not block["droppable"])
        rows.append((run.name, build.__doc__, len(run.blocks), len(run.expected), clean, run.cycles, size))
        print(f"{run.name:15s} blocks {len(run.blocks):4d}  expected {len(run.expected):4d}  "
              f"cycles {run.cycles:9,d}  {size:5d} kbyte")

    if not args.only:
        names = {row[0] for row in rows}
        for folder in args.out.iterdir():
            if folder.is_dir() and folder.name not in names and (folder / "schedule.hex").exists():
                for path in folder.iterdir():
                    path.unlink()
                folder.rmdir()
        (args.out / "README.rst").write_text(readme(rows, args.num_acs))
    print(f"total cycles {sum(row[5] for row in rows):,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
