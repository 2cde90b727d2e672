#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

import decoder
import receiver
import runs
import standard as std

ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_hex(path):
    values = []
    for line in open(path):
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def read_expected(path):
    words = read_hex(path)
    blocks = []
    position = 0
    while words[position] != 0xE0000000:
        header = words[position]
        length = header & 0xFFF
        blocks.append(dict(err=(header >> 26) & 3, compare=(header >> 25) & 1, droppable=(header >> 24) & 1,
                           epoch=(header >> 20) & 15, fic=(header >> 19) & 1, subch=(header >> 12) & 63,
                           words=words[position + 1:position + 1 + length]))
        position += 1 + length
    return blocks


def disagreements(soft, bits):
    """Share of the confident soft values (at least half the median magnitude) whose sign disagrees
    with the re-encoded bits."""
    sent = 1 - 2 * np.asarray(bits, dtype=float)
    magnitude = np.abs(soft)
    if not magnitude.any():
        return 1.0
    confident = magnitude >= 0.5 * np.median(magnitude[magnitude > 0])
    return float(np.sum((soft * sent < 0) & confident)) / max(1, int(np.sum(confident)))


# A decoded block must agree with its own re-encoding on all but this share of its confident soft
# values. The noise of the cases leaves under 0.1%, and one misplaced puncturing bit in the blocks
# of one PI gives 0.3% or more. Sign errors that a case puts in on purpose (sign_errors.txt) are
# left out of the count.
MAX_DISAGREEMENT = 0.002


class Replay:
    """Receives a case as the ports see it, with an ideal receiver, and decodes everything it can."""

    def __init__(self, folder):
        self.schedule = read_hex(folder / "schedule.hex")
        carriers = np.array(read_hex(folder / "carriers.hex"), dtype=np.int64).reshape(-1, std.CARRIERS)
        self.i = np.array([[signed(int(value) >> 12, 12) for value in block] for block in carriers])
        self.q = np.array([[signed(int(value) & 0xFFF, 12) for value in block] for block in carriers])
        self.sign_errors = {}
        if (folder / "sign_errors.txt").exists():
            for line in (folder / "sign_errors.txt").read_text().splitlines():
                if line.strip() and not line.startswith("#"):
                    frame, codeword, *positions = (int(field) for field in line.split())
                    self.sign_errors[(frame, codeword)] = positions
        self.registers = {}
        self.entries = set()
        self.symbols = []
        self.diags = []
        self.diag_checked = 0
        self.diag_failed = 0

    def run(self):
        position = 0
        frame = -1
        number = 0
        while position < len(self.schedule):
            header = self.schedule[position]
            opcode = header >> 56
            if opcode == runs.SYMBOL:
                blocks = self.schedule[position + 1]
                stops = self.schedule[position + 2]
                if (header >> 48) & 1:
                    frame += 1
                    number = 1
                else:
                    number += 1
                sends = [(header >> 49) & 1, (header >> 50) & 1]
                stop = [(stops >> 16) & 0xFFFF, stops & 0xFFFF]
                chosen = [blocks >> 32, blocks & 0xFFFFFFFF]
                counts = [0 if not sends[lane] else (std.CARRIERS if stop[lane] == 0xFFFF else stop[lane])
                          for lane in range(2)]
                offset = signed((header >> 32) & 0xFFFF, 16)
                if offset >= 48:
                    counts[1] = 0
                if offset <= -48:
                    counts[0] = 0
                self.symbols.append((frame, number, chosen, counts, dict(self.registers)))
                position += 3
            elif opcode == runs.AXI_WR:
                address = (header >> 32) & 0xFFF
                self.registers[address] = header & 0xFFFFFFFF
                if 0x100 <= address < 0x140:
                    self.collect_entries()
                position += 1
            elif opcode == runs.DIAG:
                argument = self.schedule[position + 1]
                word = (header & 0x7FF) - runs.STAGING_BASE
                self.diags.append((len(self.symbols) - 1, word, argument >> 32, argument & 0xFFFFFFFF))
                position += 2
            elif opcode in (runs.AXI_RD, runs.IDLE):
                position += 2
            else:
                position += 1

    def collect_entries(self):
        for index in range(4):
            base = 0x100 + 0x10 * index
            cu = self.registers.get(base, 0)
            if not cu >> 31:
                continue
            prof0 = self.registers.get(base + 4, 0)
            prof1 = self.registers.get(base + 8, 0)
            fields = [prof0 & 0xFF, (prof0 >> 8) & 31, (prof0 >> 16) & 0xFF, (prof0 >> 24) & 31,
                      prof1 & 0xFF, (prof1 >> 8) & 31, (prof1 >> 16) & 0xFF, (prof1 >> 24) & 31]
            blocks = tuple((fields[2 * k], fields[2 * k + 1]) for k in range(4) if fields[2 * k])
            size = (cu >> 16) & 63
            try:
                profile = std.Profile("entry", 32 * sum(count for count, _ in blocks), blocks, size)
            except ValueError:
                continue
            self.entries.add((cu & 0x3FF, (cu >> 24) & 63, profile.key, profile))

    def soft_values(self, integer):
        """Soft values of every symbol after the first, in bit order, by (frame, symbol)."""
        soft = {}
        previous = [None, None]
        valid = [np.zeros(std.CARRIERS, dtype=bool), np.zeros(std.CARRIERS, dtype=bool)]
        fronts = [receiver.LaneFront(), receiver.LaneFront()]
        for index, (frame, number, chosen, counts, registers) in enumerate(self.symbols):
            scale = (registers.get(runs.CTRL, 0) >> 8) & 31
            products = []
            uses = []
            for lane in range(2):
                value = self.i[chosen[lane]] + 1j * self.q[chosen[lane]]
                received = np.arange(std.CARRIERS) < counts[lane]
                if integer:
                    csi_reset = number == 1 or not valid[lane].all()
                    products.append(fronts[lane].demap(self.i[chosen[lane]], self.q[chosen[lane]], csi_reset, counts[lane]))
                    uses.append(received & valid[lane])
                else:
                    product = np.zeros(std.CARRIERS, dtype=complex)
                    if previous[lane] is not None:
                        product = value * np.conj(previous[lane])
                    products.append(np.where(received & valid[lane], product, 0))
                    previous[lane] = np.where(received, value, previous[lane] if previous[lane] is not None else 0)
                valid[lane] = received if counts[lane] == std.CARRIERS else np.zeros(std.CARRIERS, dtype=bool)
            if integer:
                soft_re, soft_im, _, _ = receiver.combine(products, uses, scale)
            else:
                total = products[0] + products[1]
                soft_re, soft_im = total.real, total.imag
            if 2 <= number <= std.SYMBOLS_PER_FRAME and frame >= 0:
                soft[(frame, number)] = receiver.soft_bits(soft_re, soft_im).astype(float)
                self.check_diags(index, soft[(frame, number)], integer)
        return soft

    def check_diags(self, index, soft, integer):
        """Integer receiver: the staging words exactly. Ideal receiver: the sign of every non-zero field."""
        words = receiver.staging_words(np.round(soft).astype(np.int64)) if integer else None
        for symbol, word, mask, expected in self.diags:
            if symbol != index:
                continue
            self.diag_checked += 1
            if integer:
                good = (words[word] & mask) == expected
            else:
                good = True
                for slot in range(5):
                    n = 5 * word + slot
                    if n >= std.CARRIERS:
                        break
                    for shift, bit in ((0, n), (3, n + std.CARRIERS)):
                        field = (expected >> (6 * slot + shift)) & 7
                        value = field - 8 if field & 4 else field
                        if value and np.sign(value) != np.sign(soft[bit]):
                            good = False
            self.diag_failed += int(not good)

    def decode(self, integer, table=None):
        soft = self.soft_values(integer)
        streams = {}
        frames = sorted({frame for frame, _ in soft})
        for frame in frames:
            if all((frame, number) in soft for number in (2, 3, 4)):
                vector = np.concatenate([soft[(frame, number)] for number in (2, 3, 4)])
                for codeword in range(4):
                    part = vector[2304 * codeword:2304 * codeword + 2304]
                    fibs = decoder.decode_fic(part, table, integer)
                    recoded = std.encode(np.concatenate(fibs) ^ std.prbs(std.FIC_INFO_BITS), std.FIC_PROFILE, table)
                    counted = np.ones(len(part), dtype=bool)
                    counted[self.sign_errors.get((frame, codeword), [])] = False
                    wrong = disagreements(part[counted], recoded[counted])
                    for fib in fibs:
                        streams.setdefault("fic", []).append((decoder.words(fib), wrong))
        cifs = {}
        for (frame, number), values in soft.items():
            if number >= std.FIRST_MSC_SYMBOL:
                position = number - std.FIRST_MSC_SYMBOL
                cif = std.CIFS_PER_FRAME * frame + position // std.SYMBOLS_PER_CIF
                cifs.setdefault(cif, {})[position % std.SYMBOLS_PER_CIF] = values
        for start_cu, subch, _, profile in sorted(self.entries, key=lambda item: (item[0], item[1])):
            length = profile.size_cu * std.CU_BITS
            for cif in sorted(cifs):
                window = []
                for r in range(cif - 15, cif + 1):
                    if r not in cifs:
                        break
                    window.append(r)
                if len(window) < 16:
                    continue
                frame_soft = np.zeros(length)
                complete = True
                for index in range(length):
                    r = cif - 15 + std.TIME_DELAYS[index % 16]
                    bit = start_cu * std.CU_BITS + index
                    symbol = bit // std.SYMBOL_BITS
                    if symbol not in cifs[r]:
                        complete = False
                        break
                    frame_soft[index] = cifs[r][symbol][bit % std.SYMBOL_BITS]
                if complete:
                    bits = decoder.decode_msc(frame_soft, profile, table, integer)
                    recoded = std.encode(bits ^ std.prbs(profile.info_bits), profile, table)
                    wrong = disagreements(frame_soft, recoded)
                    streams.setdefault(subch, []).append((decoder.words(bits), wrong))
        return streams


def check(folder, integer):
    replay = Replay(folder)
    replay.run()
    checked = 0
    streams = replay.decode(integer)
    checked += replay.diag_checked
    expected = read_expected(folder / "expected.hex")
    failures = [f"staging {index}" for index in range(replay.diag_failed)]
    worst = 0.0
    cursor = {}
    for index, block in enumerate(expected):
        if not block["compare"] or block["droppable"]:
            continue
        stream = "fic" if block["fic"] else block["subch"]
        decoded = streams.get(stream, [])
        position = cursor.get(stream, 0)
        while position < len(decoded) and decoded[position][0] != block["words"]:
            position += 1
        if position == len(decoded) or decoded[position][1] > MAX_DISAGREEMENT:
            failures.append(index)
        else:
            worst = max(worst, decoded[position][1])
            cursor[stream] = position + 1
            checked += 1
    return checked, failures, worst


def check_standard():
    """Facts that the transmitter and the decoder share, held against figures the standard prints."""
    failures = []
    if "".join(map(str, std.prbs(16))) != "0000011110111110":
        failures.append("PRBS against Table 13")
    table_21 = {0: -513, 1: -14, 2: 329, 3: 692, 4: -733, 5: 13, 6: 680, 7: 273, 8: -36, 9: 43, 10: 85,
                11: -432, 12: -318, 1533: 652, 1534: 606}
    if any(std.FREQUENCY_MAP[n] != k for n, k in table_21.items()):
        failures.append("frequency interleaving against Table 21")
    if list(std.TIME_DELAYS) != [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15]:
        failures.append("time interleaving against Table 20")
    for pi in range(1, 25):
        q, r = divmod(pi - 1, 8)
        keep = [1 + q + (1 if int(f"{g:03b}"[::-1], 2) <= r else 0) for g in range(8)]
        rule = "".join("1" * count + "0" * (4 - count) for count in keep)
        if std.PUNCTURING_VECTORS[pi].replace(" ", "") != rule:
            failures.append(f"V_{pi} against the depuncturer's keep rule")
    response = std.mother_encode(np.array([1], dtype=np.uint8)).reshape(-1, 4)
    octal = [int("".join(str(bit) for bit in response[:, branch]), 2) for branch in range(4)]
    if octal != [0o133, 0o171, 0o145, 0o133]:
        failures.append("mother code generators")
    if int("".join(map(str, std.crc16(np.unpackbits(np.frombuffer(b"123456789", dtype=np.uint8))))), 2) != 0xD64E:
        failures.append("CRC-16 check value")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Decode the case files with an ideal receiver and compare.")
    parser.add_argument("--cases", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or sorted(path.name for path in args.cases.iterdir() if path.is_dir())
    status = 0
    failures = check_standard()
    print(f"{'standard':24s} {'FAIL' if failures else 'PASS'} {', '.join(failures)}")
    if failures:
        status = 1
    for name in names:
        for integer in (False, True):
            checked, failures, worst = check(args.cases / name, integer)
            kind = "integer" if integer else "float"
            verdict = "FAIL" if failures else ("PASS" if checked else "NONE")
            if verdict == "FAIL":
                status = 1
            print(f"{name:15s} {kind:8s} {verdict} {checked} blocks and staging words as expected, {len(failures)} missing or wrong, "
                  f"worst disagreement {100 * worst:.2f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
