import random
import sys

CLIENTS = 4
TONES_MAX = 256
ENGINES = 4
BANKS = 8
ROTATION_PERIOD = 5
JOB_DEPTH = 2

# Event model timing, in clk cycles
EXPAND_CYCLES = 32          # expander, per client and tone
LOAD_CYCLES = 40 + 3        # eight reads at one per 5 cycles, plus read latency
DISPATCH_CYCLES = 2         # job register and engine input flop
CREDIT_CYCLES = 3           # job credit back to the scheduler
BEAT_CYCLES = 32            # one tone on the output stream


# SLOT MAP

def _rotate_right(value, amount):
    amount %= 10
    return ((value >> amount) | (value << (10 - amount))) & 0x3FF


def entry(k, c, t):
    """Pair and row of client c, tone t in sounding k."""
    j = _rotate_right(256 * c + t, 2 * (k % ROTATION_PERIOD))
    digits = sum((j >> (2 * n)) & 3 for n in range(5))
    return digits % 4, j & 0xFF


def bank(k, c, t, s):
    """Bank and row of column s of client c, tone t in sounding k."""
    pair, row = entry(k, c, t)
    return 2 * pair + s, row


def pace_offset(c, t, prev_tones):
    """Tone of the previous sounding whose load frees client c, tone t."""
    freed_by = (256 * c + t) // 4
    return freed_by if freed_by < prev_tones else 0


# EVENT MODEL

def simulate(tone_counts, rot_cordics, rule="frontier", jitter=0, seed=1):
    """Event model of back-to-back soundings.

    Rule "frontier" waits until every tone dispatched up to the freeing tone
    is loaded, rule "tone" only for the freeing tone itself. Jitter adds up to
    that many cycles to each tone's computation, so engines load out of turn.
    """
    rng = random.Random(seed)
    compute_cycles = 2048 // rot_cordics

    # global tone numbers in dispatch order
    sounding_start = []
    total = 0
    for tones in tone_counts:
        sounding_start.append(total)
        total += tones

    dispatch = [0] * total
    load_start = [0] * total
    load_end = [0] * total
    compute_end = [0] * total
    output_end = [0] * total
    frontier = [0] * total      # time by which tones 0..g are all loaded
    tone_written = [0] * total
    next_tone = 0

    def advance(limit):
        # Dispatch, load and compute every tone below limit whose writes are known.
        nonlocal next_tone
        while next_tone < limit:
            g = next_tone
            e_prev = g - ENGINES
            job_slot = 0
            if g >= ENGINES * JOB_DEPTH:
                job_slot = load_start[g - ENGINES * JOB_DEPTH] + CREDIT_CYCLES
            d = max(tone_written[g] + 1, job_slot)
            if g > 0:
                d = max(d, dispatch[g - 1] + 1)
            dispatch[g] = d
            start = d + DISPATCH_CYCLES
            if e_prev >= 0:
                start = max(start, load_end[e_prev])
            if g >= 2 * ENGINES:
                start = max(start, compute_end[g - 2 * ENGINES])
            load_start[g] = start
            load_end[g] = start + LOAD_CYCLES
            begin = load_end[g]
            if e_prev >= 0:
                begin = max(begin, compute_end[e_prev])
            compute_end[g] = begin + compute_cycles + (rng.randrange(jitter + 1) if jitter else 0)
            out = compute_end[g] + BEAT_CYCLES
            if g > 0:
                out = max(out, output_end[g - 1] + BEAT_CYCLES)
                frontier[g] = max(frontier[g - 1], load_end[g])
            else:
                frontier[g] = load_end[g]
            output_end[g] = out
            next_tone += 1

    # entry occupancy: (pair, row) -> global tone of the last writer
    occupant = {}
    overwrites = []
    bank_faults = []
    expander_done = 0
    last_write = -1
    before_last = -1
    first_write = []

    for k, tones in enumerate(tone_counts):
        base = sounding_start[k]
        for t in range(tones):
            banks = {bank(k, c, t, s)[0] for c in range(CLIENTS) for s in range(2)}
            if len(banks) != BANKS:
                bank_faults.append((k, t))
        for c in range(CLIENTS):
            for t in range(tones):
                start = max(expander_done, before_last)
                expander_done = start + EXPAND_CYCLES
                when = max(expander_done, last_write + DISPATCH_CYCLES)
                if k > 0:
                    prev_base = sounding_start[k - 1]
                    waited = prev_base + pace_offset(c, t, tone_counts[k - 1])
                    advance(waited + 1)
                    ready = frontier[waited] if rule == "frontier" else load_end[waited]
                    when = max(when, ready + 1)
                if c == 0 and t == 0:
                    first_write.append(when)
                key = entry(k, c, t)
                if key in occupant:
                    g_old = occupant[key]
                    advance(g_old + 1)
                    if load_end[g_old] >= when:
                        overwrites.append({"sounding": k, "client": c, "tone": t,
                                           "victim": g_old, "write": when,
                                           "victim_loaded": load_end[g_old]})
                occupant[key] = base + t
                g = base + t
                tone_written[g] = max(tone_written[g], when)
                before_last = last_write
                last_write = when
    advance(total)

    first = tone_counts[0]
    later = total - first
    tone_cycles = None
    if later > 0:
        tone_cycles = (output_end[total - 1] - output_end[first - 1]) / later
    soundings = []
    for k, tones in enumerate(tone_counts):
        base = sounding_start[k]
        soundings.append({
            "tones": tones,
            "first_write": first_write[k],
            "first_dispatch": dispatch[base],
            "first_output": output_end[base],
            "last_output": output_end[base + tones - 1],
        })
    return {
        "tone_cycles": tone_cycles,
        "target_cycles": 512 / rot_cordics,
        "overwrites": overwrites,
        "bank_faults": bank_faults,
        "soundings": soundings,
        "cycles": output_end[total - 1],
    }


# PROOF

def _check_map():
    for k in range(ROTATION_PERIOD):
        seen = {entry(k, c, t) for c in range(CLIENTS) for t in range(TONES_MAX)}
        assert len(seen) == CLIENTS * TONES_MAX, f"sounding {k}: entries collide"
        for t in range(TONES_MAX):
            banks = {bank(k, c, t, s)[0] for c in range(CLIENTS) for s in range(2)}
            assert len(banks) == BANKS, f"sounding {k} tone {t}: {sorted(banks)}"
    # each sounding takes the entries in the order the previous one frees them
    for k in range(1, 2 * ROTATION_PERIOD):
        for i in range(CLIENTS * TONES_MAX):
            freed = entry(k - 1, i % 4, i // 4)
            taken = entry(k, i // 256, i % 256)
            assert freed == taken, f"sounding {k} index {i}"


def prove(rot_cordics=2, rule="frontier", verbose=True):
    _check_map()
    target = 512 / rot_cordics
    failures = []
    lines = []

    constant = [[256] * 4, [250] * 4, [64] * 6]
    mixed = [[256, 64, 256, 1, 2, 250, 17, 256],
             [64, 256, 64, 256], [1] * 12, [2, 3, 5, 7, 256, 3, 1]]
    short = [[2] * 10, [5] * 10]

    # steady figures without jitter
    lines.append(f"{'tone counts':30} {'tone_cycles':>11} {'overwrites':>10}")
    for counts in constant + mixed:
        result = simulate(counts, rot_cordics, rule)
        label = ",".join(str(n) for n in counts)
        lines.append(f"{label:30} {result['tone_cycles']:11.2f} "
                     f"{len(result['overwrites']):10d}")
        if result["overwrites"] or result["bank_faults"]:
            failures.append(f"{label}: {result['overwrites'][:1]} {result['bank_faults'][:1]}")
        if len(set(counts)) == 1 and result["tone_cycles"] > target + 1e-9:
            failures.append(f"{label}: {result['tone_cycles']:.2f} cycles per tone")

    # out-of-turn loads
    runs = 0
    overwritten = 0
    for counts in constant + mixed + short:
        for jitter in (3000, 10000):
            for seed in range(12):
                result = simulate(counts, rot_cordics, rule, jitter, seed)
                runs += 1
                overwritten += len(result["overwrites"])
                if result["overwrites"] and len(failures) < 8:
                    first = result["overwrites"][0]
                    failures.append(f"{counts} jitter {jitter} seed {seed}: sounding "
                                    f"{first['sounding']} client {first['client']} tone "
                                    f"{first['tone']} overwrote global tone {first['victim']}")
    lines.append(f"jitter runs: {runs}, entries overwritten before load: {overwritten}")

    # turnaround of a long sounding after a short one
    result = simulate([64, 256, 256], rot_cordics, rule)
    short_one, long_one = result["soundings"][0], result["soundings"][1]
    wait = long_one["first_dispatch"] - long_one["first_write"]
    gap = long_one["first_output"] - short_one["last_output"]
    lines.append(f"turnaround 64 -> 256: first write to first dispatch {wait} cycles, "
                 f"output gap {gap} cycles")

    if verbose:
        print("\n".join(lines))
        for failure in failures:
            print("FAIL", failure)
    if failures:
        raise AssertionError(f"rule {rule}: {len(failures)} failures")
    return lines


if __name__ == "__main__":
    chosen = sys.argv[2] if len(sys.argv) > 2 and sys.argv[1] == "--rule" else "frontier"
    failed = False
    for cordics in (1, 2, 3):
        print(f"R = {cordics}")
        try:
            prove(rot_cordics=cordics, rule=chosen)
        except AssertionError as error:
            print(error)
            failed = True
    if failed:
        sys.exit(1)
    print("PASS")
