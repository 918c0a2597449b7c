import os

from model import c2c_model as cm


# READERS
def read_words(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != digits:
                raise ValueError("%s:%d: %d digits, expected %d" % (path, number, len(line), digits))
            if line == "F" * digits:
                return words
            words.append(int(line, 16))
    raise ValueError("%s: no end line" % path)


def read_case(folder):
    case = {}
    case["config"] = [(word >> 64, word & ((1 << 64) - 1))
                      for word in read_words(os.path.join(folder, "config.hex"), 20)]
    stim = []
    for word in read_words(os.path.join(folder, "stim.hex"), 31):
        beats = []
        for lane in range(cm.LANES):
            field = (word >> (12 + 28 * lane)) & ((1 << 28) - 1)
            beats.append(((field >> 26) & 1, (field >> 25) & 1, (field >> 24) & 1,
                          field & 0xFFFFFF))
        region = word & 0xFFF
        select = region & 0xFF if region & 0x100 else None
        stim.append((beats, select))
    case["stim"] = stim
    case["lanes"] = []
    for lane in range(cm.LANES):
        words = read_words(os.path.join(folder, "exp_lane%d.hex" % lane), 28)
        case["lanes"].append([(word >> 80, word & ((1 << 80) - 1)) for word in words])
    case["trk"] = [(word >> 36, (word >> 28) & 0xFF, word & cm.PITCH_MASK)
                   for word in read_words(os.path.join(folder, "exp_trk.hex"), 17)]
    case["ringops"] = [(word >> 80, (word >> 64) & 0xFFFF, word & ((1 << 64) - 1))
                       for word in read_words(os.path.join(folder, "ringops.hex"), 28)]
    return case


# INDEPENDENT CHECK
def active_pitch_by_offset(pulses, last):
    # a pulse in cycle t gives the values of beats from t - K_TRK on
    pitch = [cm.P_RESET << cm.FRACTION_BITS] * (last + 1)
    for offset, region, value in pulses:
        for t in range(max(0, offset - cm.K_TRK), last + 1):
            pitch[t] = value
    return pitch


def split_rows(stim, lane):
    rows = []
    current = None
    for offset, (beats, select) in enumerate(stim, 1):
        valid, sol, eol, data = beats[lane]
        if not valid:
            continue
        if sol:
            if current is not None:
                current["end"] = offset - 1
                rows.append(current)
            current = {"start": offset, "beats": [], "pixels": []}
        if current is None:
            continue
        current["beats"].append(offset)
        current["pixels"] += [data & 0xFFF, data >> 12]
        if eol:
            current["end"] = offset
            rows.append(current)
            current = None
    return rows


def expected_lane(case, lane, taps=cm.TAPS):
    table = {}
    par_flip = 0
    for address, data in case["config"]:
        if cm.COEF_BASE <= address < cm.COEF_BASE + cm.PHASES:
            table[address - cm.COEF_BASE] = tuple(
                ((data >> (8 * i)) & 0xFF) - (256 if (data >> (8 * i)) & 0x80 else 0)
                for i in range(taps))
        if address == cm.CTRL_ADDRESS:
            par_flip = (data >> 1) & 1
    last = len(case["stim"]) + 1
    pitch_at = active_pitch_by_offset(case["trk"], last)
    half = taps // 2
    expected = []
    for row in split_rows(case["stim"], lane):
        beats = row["beats"]
        pixels = row["pixels"]
        count = len(beats)
        delay = cm.integer_pitch(pitch_at[beats[0]])
        wait = cm.delay_beats(delay, taps)
        triggered = max(0, count - wait)
        for pair in range(count):
            if pair < triggered:
                issued = beats[pair + wait]
                pitch = pitch_at[issued]
            else:
                issued = row["end"] + 1 + pair - triggered
                pitch = pitch_at[beats[-1]]
            whole = cm.integer_pitch(pitch)
            coefficients = table[cm.phase(pitch)]
            in_reach = abs(whole - delay) <= cm.REACH
            next_ok = 3 if pair < triggered and in_reach else 0
            prev_ok = 0
            prev = [0, 0]
            nxt = [0, 0]
            perr = 0
            for bit in range(2):
                m = 2 * pair + bit
                if par_flip and m % 4 == 0:
                    perr = 1
                if next_ok:
                    nxt[bit] = cm.round_and_clamp(sum(
                        coefficients[i] * pixels[m + whole - half + 1 + i] for i in range(taps)))
                if in_reach and m - whole - half >= 0:
                    prev_ok |= 1 << bit
                    taps_used = [m - whole - half + i for i in range(taps)]
                    prev[bit] = cm.round_and_clamp(sum(
                        coefficients[taps - 1 - i] * pixels[taps_used[i]] for i in range(taps)))
                    if par_flip and any(index % 4 == 0 for index in taps_used):
                        perr = 1
            flags = (int(pair == 0) << 6) | (int(pair == count - 1) << 5) | (perr << 4)
            flags |= (prev_ok << 2) | next_ok
            data = pixels[2 * pair] | (pixels[2 * pair + 1] << 12)
            data |= (prev[0] << 24) | (prev[1] << 36) | (nxt[0] << 48) | (nxt[1] << 60)
            expected.append((issued + cm.L_OUT, (flags << 72) | data))
    return expected


def check_case(folder, taps=cm.TAPS):
    case = read_case(folder)
    problems = []
    for lane in range(cm.LANES):
        expected = expected_lane(case, lane, taps)
        listed = case["lanes"][lane]
        offsets = [offset for offset, word in expected]
        if offsets != sorted(set(offsets)):
            problems.append("lane %d: two pairs in one cycle" % lane)
        if len(expected) != len(listed):
            problems.append("lane %d: %d beats listed, %d expected" % (lane, len(listed), len(expected)))
        for index, (want, got) in enumerate(zip(expected, listed)):
            if want != got:
                problems.append("lane %d beat %d: listed %x at %d, expected %x at %d" % (
                    lane, index, got[1], got[0], want[1], want[0]))
                break
    pulses = [offset for offset, region, pitch in case["trk"]]
    for index in range(1, pulses[-1] // cm.EPOCH + 1):
        if index * cm.EPOCH not in pulses:
            problems.append("no epoch pulse at %d" % (index * cm.EPOCH))
    return problems
