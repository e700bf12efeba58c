import math
import random
import re
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

import adrift_model as model
import make_cases as cases
from adrift_model import Config

ROOT = Path(__file__).resolve().parent.parent
LANE = ROOT / "rtl" / "bfly_lane.sv"

outcomes = []


def check(name, passed, detail=""):
    outcomes.append(bool(passed))
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))


def setup(row, **fields):
    return cases.setup(row, **fields)


# bank map

def bank_conflicts(config, bank=model.bank):
    found = []
    places = {}
    for index in range(config.ports * config.rb_count):
        ordinal, tile, member = model.re_position(config, index)
        address = model.store_address(ordinal, config.tiles, tile)
        place = (bank(member, ordinal), address)
        if address > 255 or place in places:
            found.append(("store", index))
        places[place] = index

    for beat in range(config.beats):
        banks = set()
        for index in (2 * beat, 2 * beat + 1):
            ordinal, tile, member = model.re_position(config, index)
            banks.add(bank(member, ordinal))
        if len(banks) != 2:
            found.append(("beat", beat))

    for ordinal in range(config.rb_count):
        for tile in range(config.tiles):
            members = min(8, config.ports - 8 * tile)
            if len({bank(member, ordinal) for member in range(members)}) != members:
                found.append(("tile", ordinal, tile))

    for port in range(config.ports):
        tile, member = divmod(port, 8)
        for start in range(max(1, config.rb_count - 7)):
            run = range(start, min(start + 8, config.rb_count))
            if len({bank(member, ordinal) for ordinal in run}) != len(run):
                found.append(("pair", port, start))
    return found


def check_bank_map():
    for number, row in model.ROWS.items():
        for half in ((0, 1) if row.half else (0,)):
            conflicts = 0
            for count in range(1, 65):
                config = setup(number, half=half, rb_count=count)
                conflicts += len(bank_conflicts(config))
            check(f"bank map row {number} density {'0.5' if half else '1'}, N 1 to 64", conflicts == 0,
                  f"{conflicts} conflicts")

    unrotated = bank_conflicts(setup(18, rb_count=64), lambda member, ordinal: member % 8)
    check("fault: unrotated bank map is caught", any(kind[0] == "pair" for kind in unrotated),
          f"{len(unrotated)} conflicts reported")
    paired = bank_conflicts(setup(18, rb_count=64), lambda member, ordinal: (member // 2 + ordinal) % 8)
    check("fault: bank map that pairs members is caught",
          any(kind[0] == "beat" for kind in paired) and any(kind[0] == "tile" for kind in paired),
          f"{len(paired)} conflicts reported")


# butterfly issue order

def issue_distances(transform, lanes=2):
    written = {}
    closest = {}
    position = 0
    previous = None
    for stage, top, bottom, _ in model.butterflies(transform):
        if stage != previous:
            position = 0
            previous = stage
        cycle = 16 * stage + position // lanes
        position += 1
        for entry in (top, bottom):
            if entry in written:
                distance = cycle - written[entry]
                closest[stage] = min(closest.get(stage, distance), distance)
        for entry in (top, bottom):
            written[entry] = cycle
    return closest


def lane_latency():
    if not LANE.exists():
        return None, f"{LANE} not found"
    match = re.search(r"localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*;", LANE.read_text())
    if not match:
        return None, "no 'localparam int LATENCY = <n>;' in rtl/bfly_lane.sv"
    return int(match.group(1)), f"LATENCY = {match.group(1)} in rtl/bfly_lane.sv"


def stalls(latency):
    return [(transform, stage, distance) for transform in ("idft", "dft")
            for stage, distance in issue_distances(transform).items() if distance < latency + 1]


def check_schedule():
    latency, source = lane_latency()
    check("lane latency read from the RTL", latency is not None, source)
    for transform in ("idft", "dft"):
        for stage, distance in sorted(issue_distances(transform).items()):
            label = f"{transform} stage {stage - 1} to {stage}: minimum issue distance {distance} cycles"
            if latency is None:
                check(label, False, "lane latency unknown")
            else:
                check(label, distance >= latency + 1, f"needs {latency + 1} for latency {latency}")

    check("fault: a lane latency of 8 is reported as a stall", stalls(8), f"{len(stalls(8))} boundaries")


# gold sequence

def plain_gold(c_init, length, offset=model.GOLD_OFFSET):
    total = offset + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + offset] + x2[n + offset]) % 2 for n in range(length)]


def check_gold():
    rng = random.Random(5)
    trials = [(0, 0, 0), (1, 0, 0), (5, 3, 1023), (19, 13, 517), (79, 7, 37), (159, 13, 800), (159, 0, 1023)]
    trials += [(rng.randint(1, 159), rng.randint(0, 13), rng.randint(0, 1023)) for _ in range(12)]
    mismatches = 0
    for slot, symbol, n_id in trials:
        value = model.c_init(slot, symbol, n_id)
        if model.gold_sequence(value, 1100) != plain_gold(value, 1100):
            mismatches += 1
    check(f"gold sequence against the bit recurrence, {len(trials)} initialisations", mismatches == 0,
          f"{mismatches} differ")

    value = model.c_init(79, 7, 37)
    shifted = plain_gold(value, 1100, model.GOLD_OFFSET - 1)
    check("fault: a gold sequence with N_c = 1599 is caught", model.gold_sequence(value, 1100) != shifted)


# arithmetic

def check_twiddles():
    worst = 0.0
    wrong = 0
    for exponent, (cosine, sine) in enumerate(model.TABLE):
        for value, exact in ((cosine, 32768 * math.cos(2 * math.pi * exponent / 64)),
                             (sine, 32768 * math.sin(2 * math.pi * exponent / 64))):
            rounded = min(32767, int(math.copysign(math.floor(abs(exact) + 0.5), exact)))
            wrong += value != rounded
            worst = max(worst, 0.5 - abs(abs(exact) % 1 - 0.5))
    check("twiddle table against 32768 cos and sin", wrong == 0, f"{wrong} entries differ")
    check("no twiddle lies within 1e-6 of a rounding tie", worst < 0.5 - 1e-6, f"closest {0.5 - worst:.4f} from a tie")


def check_transforms():
    rng = random.Random(17)
    worst_idft = worst_dft = 0.0
    square_idft = square_dft = 0.0
    trials = 100
    for _ in range(trials):
        samples = [(rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(64)]
        vector = np.array([complex(*sample) for sample in samples])
        taps = model.idft(samples)
        inverse = np.fft.ifft(vector)
        error = np.array([complex(*taps[entry]) - inverse[model.reverse(entry, 6)] for entry in range(64)])
        worst_idft = max(worst_idft, np.abs(error.real).max(), np.abs(error.imag).max())
        square_idft += np.mean(error.real ** 2 + error.imag ** 2) / 2
        spectrum = model.dft([samples[model.reverse(entry, 6)] for entry in range(64)])
        forward = np.fft.fft(vector) / 64
        error = np.array([complex(*spectrum[n]) - forward[n] for n in range(64)])
        worst_dft = max(worst_dft, np.abs(error.real).max(), np.abs(error.imag).max())
        square_dft += np.mean(error.real ** 2 + error.imag ** 2) / 2

    # per stage at most 0.5 LSB from the products, 0.5 from the halving and 0.36 from twiddle quantization
    # at these amplitudes; earlier errors are averaged, not amplified
    bound = 6 * 1.36
    check("idft against numpy ifft", worst_idft <= bound and math.sqrt(square_idft / trials) < 2,
          f"max {worst_idft:.2f} LSB, rms {math.sqrt(square_idft / trials):.2f} LSB, bound {bound:.1f}")
    check("dft against numpy fft / 64", worst_dft <= bound and math.sqrt(square_dft / trials) < 2,
          f"max {worst_dft:.2f} LSB, rms {math.sqrt(square_dft / trials):.2f} LSB, bound {bound:.1f}")

    worst = 0
    square = 0.0
    for _ in range(trials):
        config = Config(win_late=24, win_early=3, rb_count=64)
        samples = cases.response(cases.random_taps(rng, config))
        result = model.denoise(samples, 63, 63, 0)
        worst = max(worst, max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(samples, result)))
        square += sum((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2 for a, b in zip(samples, result)) / 128
    rms = math.sqrt(square / trials)
    # independent tap errors come back through the gain of 64 as about 8 times their rms in every sample
    check("round trip idft, unit window, dft on taps below 512", rms < 8 and worst < 64,
          f"max {worst} LSB, rms {rms:.2f} LSB")

    exact = True
    for level in ((511, -512), (-300, 17), (0, 0)):
        exact &= model.denoise([level] * 64, 63, 63, 0) == [level] * 64
    spectrum = cases.response([(0, (100, -60))])
    exact &= model.denoise(spectrum, 0, 0, 0) == spectrum
    check("round trip exact for flat channels", exact)


def flat_tap(level):
    taps = model.idft([level] * 64)
    model.SATURATIONS.clear()
    windowed = model.window(taps, 63, 0, 0)
    return taps[0], windowed[0], model.SATURATIONS["window"], model.dft(windowed)[0]


def check_clipping():
    tap, windowed, saturated, output = flat_tap((511, 511))
    check("flat 511 passes", tap == (511, 511) and windowed == (32704, 32704) and saturated == 0 and output == (511, 511),
          f"tap {tap}, windowed {windowed}, out {output}")
    tap, windowed, saturated, output = flat_tap((512, 512))
    check("flat 512 clips in the window", tap == (512, 512) and windowed == (32767, 32767) and saturated == 2,
          f"windowed {windowed}, out {output}")
    tap, windowed, saturated, output = flat_tap((513, -513))
    check("flat 513 returns clipped", output == (512, -512), f"out {output}")
    tap, windowed, saturated, output = flat_tap((-512, -512))
    check("flat -512 passes", saturated == 0 and output == (-512, -512), f"out {output}")

    model.SATURATIONS.clear()
    upper, lower = model.butterfly((-32768, -32768), (-32768, -32768), (model.TABLE[8][0], -model.TABLE[8][1]), "dft")
    check("full-scale butterfly saturates instead of wrapping", upper[0] == -32768 and model.SATURATIONS["dft"] >= 1,
          f"outputs {upper} {lower}")


def check_rejections():
    base = setup(18, rb_count=8, l0=2)
    rules = [
        ("row 0", replace(base, row=0), ["row"]),
        ("row 1", Config(row=1, ports=1, cdm=0, rb_count=8), ["row"]),
        ("row 2", Config(row=2, ports=1, cdm=1, rb_count=8), ["row"]),
        ("row 19", replace(base, row=19), ["row"]),
        ("row 31", replace(base, row=31), ["row"]),
        ("ports", replace(base, ports=24), ["ports"]),
        ("cdm", replace(base, cdm=1), ["cdm"]),
        ("cdm 0", replace(setup(4, rb_count=8), cdm=0), ["cdm"]),
        ("half on row 4", replace(setup(4, rb_count=8), half=1), ["half"]),
        ("half on row 10", replace(setup(10, rb_count=8), half=1), ["half"]),
        ("rb_count 0", replace(base, rb_count=0), ["rb_count"]),
        ("rb_count 65", replace(base, rb_count=65, sb_log2=6), ["rb_count"]),
        ("rb_count 127", replace(base, rb_count=127, sb_log2=6), ["rb_count"]),
        ("last RB 275", replace(base, rb_start=212, rb_count=64, sb_log2=2), ["last_rb"]),
        ("last RB 275 at density 0.5", replace(base, half=1, rb_start=149, rb_count=64, sb_log2=2), ["last_rb"]),
        ("rb_start 511", replace(base, rb_start=511, rb_count=1), ["last_rb"]),
        ("slot 160", replace(base, slot=160), ["slot"]),
        ("slot 255", replace(base, slot=255), ["slot"]),
        ("CDM8 l0 11", replace(base, l0=11), ["symbol"]),
        ("two slots l0 13", setup(5, rb_count=8, l0=13), ["symbol"]),
        ("one slot l0 14", setup(4, rb_count=8, l0=14), ["symbol"]),
        ("l1 13", setup(17, rb_count=8, l0=2, l1=13), ["symbol"]),
        ("l1 below l0 + 2", setup(13, rb_count=8, l0=5, l1=6), ["l1"]),
        ("sb_log2 7", replace(base, sb_log2=7), ["sb_log2"]),
        ("17 subbands", replace(base, rb_count=17, sb_log2=0), ["subbands"]),
        ("33 subbands", replace(base, rb_count=64, sb_log2=1), ["subbands"]),
    ]
    for name, config, wanted in rules:
        found = model.rejections(config)
        check(f"rejected: {name}", found == wanted, f"found {found}")
    found = model.rejections(base, tlast=0)
    check("rejected: tlast low on the configuration beat", found == ["tlast"], f"found {found}")

    accepted = [
        ("last RB 274", replace(base, rb_start=211, rb_count=64, sb_log2=2)),
        ("last RB 274 at density 0.5", replace(base, half=1, rb_start=148, rb_count=64, sb_log2=2)),
        ("slot 159", replace(base, slot=159)),
        ("CDM8 l0 10", replace(base, l0=10)),
        ("two slots l0 12", setup(5, rb_count=8, l0=12)),
        ("one slot l0 13", setup(4, rb_count=8, l0=13)),
        ("l1 12 and l1 = l0 + 2", setup(16, rb_count=8, l0=10, l1=12)),
        ("16 subbands", replace(base, rb_count=16, sb_log2=0)),
        ("half on row 3", setup(3, half=1, rb_count=8)),
        ("l1 ignored on row 18", replace(base, l1=0)),
    ]
    for name, config in accepted:
        found = model.rejections(config)
        check(f"accepted: {name}", found == [], f"found {found}")

    reserved = random.Random(3).getrandbits(256)
    check("reserved bits are ignored", Config.unpack(base.pack(reserved)) == base)


def check_stream():
    rng = random.Random(23)
    first = setup(4, rb_start=3, rb_count=6, slot=4, l0=2, n_id=9, win_late=10, threshold=10, sb_log2=1)
    second = setup(8, rb_start=7, rb_count=5, slot=5, l0=3, n_id=10, win_late=12, win_early=2, threshold=20, sb_log2=2)
    one = cases.channel_occasion(rng, first)
    two = cases.channel_occasion(rng, second)
    alone_one = model.run(one).occasions[0].words
    alone_two = model.run(two).occasions[0].words

    outcome = model.run(cases.discarded(rng, 3) + one)
    check("RE beats with no configuration are discarded silently",
          outcome.stat_error == 0 and outcome.stat_done == 1 and outcome.occasions[0].words == alone_one)

    bad = replace(first, slot=200)
    outcome = model.run([cases.config_beat(bad)] + one[1:] + two)
    check("REs after a rejected configuration are discarded",
          outcome.stat_error == 1 and outcome.stat_done == 1 and outcome.occasions[0].words == alone_two)

    outcome = model.run([one[0], cases.config_beat(bad)] + one[1:] + two)
    check("a rejected configuration empties the shadow set",
          outcome.stat_error == 1 and outcome.stat_done == 1 and outcome.occasions[0].config == second)

    early = one[:5] + [(0, 1, one[5][2])] + two
    outcome = model.run(early)
    check("early tlast ends the occasion with an error",
          outcome.stat_error == 1 and outcome.stat_done == 2 and outcome.occasions[0].truncated
          and outcome.occasions[1].words == alone_two)

    missing = one[:-1] + [(0, 0, one[-1][2])] + cases.discarded(rng, 4) + two
    outcome = model.run(missing)
    check("missing tlast gives an error and discards up to the next tlast",
          outcome.stat_error == 1 and outcome.stat_done == 2 and outcome.occasions[0].words == alone_one
          and outcome.occasions[1].words == alone_two)

    inside = one[:4] + two[:1] + one[4:] + two[1:]
    outcome = model.run(inside)
    check("a configuration inside an RE packet is the next configuration",
          outcome.stat_error == 0 and outcome.stat_done == 2 and outcome.occasions[0].words == alone_one
          and outcome.occasions[1].words == alone_two and outcome.occasions[1].config_index == 4)

    outcome = model.run(one[:1] + two)
    check("a second configuration replaces the first",
          outcome.stat_error == 0 and outcome.stat_done == 1 and outcome.occasions[0].words == alone_two
          and outcome.occasions[0].config_index == 1)


def check_despreading():
    rng = random.Random(29)
    failures = []
    for number, row in model.ROWS.items():
        for half, trial in [(half, trial) for half in ((0, 1) if row.half else (0,)) for trial in range(3)]:
            highest = {"l0": 13, "l0 l0+1": 12}.get(row.slots, 10)
            l0 = rng.randint(0, highest)
            l1 = rng.randint(l0 + 2, 12) if "l1" in row.slots else 2
            count = [1, rng.randint(2, 63), 64][trial]
            start = rng.randint(0, 274 - (2 * count - 2 if half else count - 1))
            config = setup(number, half=half, rb_start=start, rb_count=count, slot=rng.randint(0, 159), l0=l0, l1=l1, sb_log2=6,
                           n_id=rng.randint(0, 1023))
            if model.rejections(config):
                failures.append((number, half, "bad setup"))
                continue
            estimates = [[[(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(count)]
                          for _ in range(4)] for _ in range(config.ports)]
            occasion = model.Occasion(config, [[model.ZERO_WORD] * 256 for _ in range(8)])
            for beat in cases.transmit(config, estimates):
                occasion.ingest(beat[2])
            occasion.despread()
            for port in range(config.ports):
                for antenna in range(4):
                    if occasion.pair_samples(port, antenna)[:count] != estimates[port][antenna]:
                        failures.append((number, half, port, antenna, count))
    check("descrambling and despreading recover every port exactly, all rows", not failures,
          f"{len(failures)} pairs differ")


def check_smoothing():
    rng = random.Random(31)
    worst = 0
    layout = True
    for sb_log2 in range(7):
        for count in (1, 3, 17, 40, 64):
            config = setup(4, rb_count=count, sb_log2=sb_log2, win_late=30, win_early=2, threshold=25)
            if model.rejections(config):
                continue
            beats = cases.channel_occasion(rng, config)
            occasion = model.Occasion(config, [[model.ZERO_WORD] * 256 for _ in range(8)])
            for beat in beats[1:]:
                occasion.ingest(beat[2])
            occasion.despread()
            words = occasion.results()
            layout &= sorted(words) == list(range(8 * config.ports))
            for port in range(config.ports):
                for antenna in range(4):
                    denoised = model.denoise(occasion.pair_samples(port, antenna), 30, 2, 25)
                    packed = words[8 * port + 2 * antenna] | (words[8 * port + 2 * antenna + 1] << 256)
                    for subband in range(16):
                        value = model.unpack_sample(packed >> (32 * subband))
                        low = subband * config.subband
                        members = denoised[low:min(low + config.subband, count)]
                        if not members:
                            layout &= value == (0, 0)
                            continue
                        for part in range(2):
                            mean = sum(sample[part] for sample in members) / len(members)
                            worst = max(worst, abs(value[part] - mean))
    check("result words hold subband means in the stated layout, zero beyond the last subband", layout and worst <= 1,
          f"max {worst:.3f} LSB from the exact mean")


def read_lines(path):
    return path.read_text().split()


def check_cases():
    for name, _, lost in cases.CASES_BUILT:
        folder = cases.CASES / name
        try:
            beats = []
            for line in read_lines(folder / "beats.hex"):
                flags = int(line[0], 16)
                beats.append((flags >> 1 & 1, flags & 1, int(line[1:], 16)))
            lines, meta = cases.expected(beats, lost)
            same = lines == read_lines(folder / "expect.hex") and [f"{value:08x}" for value in meta] == read_lines(folder / "meta.hex")
            shapes = all(len(line) == 65 for line in read_lines(folder / "beats.hex")) and all(len(line) == 68 for line in lines)
            check(f"case {name} agrees with the model", same and shapes, f"{len(beats)} beats, {len(lines)} words")
        except OSError as error:
            check(f"case {name} agrees with the model", False, str(error))

    folder = cases.CASES / "denoise"
    try:
        settings = [int(line, 16) for line in read_lines(folder / "settings.hex")]
        inputs = [model.unpack_sample(int(line, 16)) for line in read_lines(folder / "input.hex")]
        expects = read_lines(folder / "expect.hex")
        produced = []
        for number, value in enumerate(settings):
            samples = inputs[64 * number:64 * number + 64]
            result = model.denoise(samples, value & 63, (value >> 6) & 63, value >> 12)
            produced += [f"{model.pack_sample(sample):08x}" for sample in result]
        check("case denoise agrees with the model", produced == expects, f"{len(settings)} pairs")
    except OSError as error:
        check("case denoise agrees with the model", False, str(error))


def main():
    check_bank_map()
    check_schedule()
    check_gold()
    check_twiddles()
    check_transforms()
    check_clipping()
    check_rejections()
    check_stream()
    check_despreading()
    check_smoothing()
    check_cases()

    passed = sum(outcomes)
    failed = len(outcomes) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
