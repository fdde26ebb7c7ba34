"""Figures of the backlog margin settings (specification, Backlog pass-through).

    python3 scripts/backlog_margins.py
    python3 scripts/backlog_margins.py --grade-133   (the 133 MHz grade's clock)
"""
import math
import sys

CLOCK = 120e6
WIDTH = 80
FIFO = 512
PACKET_WORDS = 28
PAYLOAD = 184
BURST = 1200
SKIP = 30
WORD_BITS = 56
CHEAP_BITS = 5
DENSEST = 130683 / 3599
DENSEST_FIXED = 98 + 43
OLD_INTERVAL = 9024
OLD_BURST = 1200
INTERVAL = 8820
TOP = 4352
WINDOW = 240000


def interval():
    es_bytes = 3600 * 185 / 8
    pes_header = 19
    pcr_field = 8
    packets = (es_bytes + pes_header + pcr_field) / PAYLOAD + 0.5
    print('video packet interval (1280x720, 30 pictures a second, 185 bits a macroblock)')
    print('  elementary stream       %.0f bytes a picture, %.2f Mbit/s'
          % (es_bytes, es_bytes * 8 * 30 / 1e6))
    print('  payload alone           one packet every %.0f core cycles'
          % (CLOCK * PAYLOAD / (es_bytes * 30)))
    print('  PES header, PCR field   %d + %d bytes a picture' % (pes_header, pcr_field))
    print('  packets a picture       %.2f, with half a packet of stuffing' % packets)
    print('  packets a second        %.0f' % (30 * packets))
    print('  interval                %.0f core cycles, taken as %d (%.1f us)'
          % (CLOCK / (30 * packets), INTERVAL, INTERVAL / CLOCK * 1e6))
    print()
    return INTERVAL <= CLOCK / (30 * packets)


def rows_of(size):
    # first row, rows started below it, and the places behind those row starts
    first = min(size, WIDTH)
    rest = size - first
    rows = -(-rest // WIDTH)
    return first, rows, rest - rows


def base_cycles(size):
    first, rows, places = rows_of(size)
    return 98 + 43 * first + 73 * rows + SKIP * places


def mix_cycles(size, first_row, converted, written):
    # cycles over the base for one mix of cheap coded macroblocks
    first, rows, places = rows_of(size)
    skips = places - converted - written
    allowed = (2 * skips + 3 * (first_row + converted + rows) + rows) // 3
    recoded = min(skips, allowed)
    return 13 * recoded + 8 * min(recoded, rows + converted + written) + 13 * written


def best_mix(size, first_row, below):
    # mix_cycles at its best split of the places below the first row
    # between converted and written coded (equal to the search in brute_check)
    first, rows, places = rows_of(size)
    allowed = (2 * places + 4 * rows + 3 * first_row + below) // 3
    return (13 * min(places, allowed)
            + 8 * min(places - below, allowed, rows + below))


def credit(items):
    # packets that the bits of the finished cheap macroblocks have freed;
    # the macroblock in progress is not credited
    return CHEAP_BITS * max(items - 1, 0) // (WORD_BITS * PACKET_WORDS)


def count_bound(size, period=INTERVAL):
    first, rows, places = rows_of(size)
    best = 0
    step = 0
    while True:
        low = 0 if step == 0 else (WORD_BITS * PACKET_WORDS * step - 1) // CHEAP_BITS + 2
        high = (WORD_BITS * PACKET_WORDS * (step + 1) - 1) // CHEAP_BITS + 1
        if low > first + places:
            break
        for below in range(max(0, low - first), min(places, high) + 1):
            best = max(best, best_mix(size, min(first, high - below), below) - period * step)
        step += 1
    return base_cycles(size) + best


def uncredited(size):
    first, rows, places = rows_of(size)
    return base_cycles(size) + max(best_mix(size, first, below) for below in range(places + 1))


def conversions_only(size):
    first, rows, places = rows_of(size)
    return base_cycles(size) + max(mix_cycles(size, first, converted, 0)
                                   for converted in range(places + 1))


def one_a_row(size):
    return base_cycles(size) + mix_cycles(size, 0, 0, 0)


def densest(size):
    return DENSEST * (size - 1) + DENSEST_FIXED


def t_max(size, period, headroom, early):
    return period * (size // 256 + 2 + headroom) - early


def passed_from(margin):
    return 256 * (math.floor(FIFO / PACKET_WORDS) - 1 - margin)


def limit(size, margin):
    return FIFO - PACKET_WORDS * (size // 256 + 2 + margin)


def spans(values):
    out = []
    for value in values:
        if out and out[-1][1] == value - 1:
            out[-1][1] = value
        else:
            out.append([value, value])
    return ', '.join('%d' % a if a == b else '%d-%d' % (a, b) for a, b in out) or 'none'


def method_check():
    bound = one_a_row(3600)
    old = t_max(3600, OLD_INTERVAL, 0, OLD_BURST)
    first = next(r for r in range(1, TOP) if one_a_row(r) >= t_max(r, OLD_INTERVAL, 0, OLD_BURST))
    print('method check, release 1.0 count (one converted row start a row) at 9,024 cycles in bursts')
    print('  R = 3,600: %d against T_max %d' % (bound, old))
    print('  first R with the count over T_max: %d' % first)
    print()
    return bound == 142270 and old == 143184 and first == 1791


def brute_check():
    # every split of the cheap macroblocks, against the closed forms above
    good = True
    print('count bound against a search of every mix')
    for size in (175, 420):
        first, rows, places = rows_of(size)
        found = 0
        plain = 0
        for first_row in range(first + 1):
            for converted in range(places + 1):
                for written in range(places - converted + 1):
                    cycles = mix_cycles(size, first_row, converted, written)
                    items = first_row + converted + written
                    plain = max(plain, cycles)
                    found = max(found, cycles - INTERVAL * credit(items))
        found += base_cycles(size)
        plain += base_cycles(size)
        agree = found == count_bound(size) and plain == uncredited(size)
        good = good and agree
        print('  R = %d: search %d (%d without credit), bound %d (%d)%s'
              % (size, found, plain, count_bound(size), uncredited(size),
                 '' if agree else '  DIFFERENT'))

    # credit steps, over every split between the first row and the rest
    for size in (1000, 3600):
        first, rows, places = rows_of(size)
        found = base_cycles(size) + max(
            best_mix(size, first_row, below) - INTERVAL * credit(first_row + below)
            for first_row in range(first + 1) for below in range(places + 1))
        agree = found == count_bound(size)
        good = good and agree
        print('  R = %d: search %d, bound %d%s'
              % (size, found, count_bound(size), '' if agree else '  DIFFERENT'))
    print()
    return good


def excess(starts):
    # most starts in T consecutive cycles less floor(T / INTERVAL)
    worst = 0
    for i, first in enumerate(starts):
        for j in range(i, len(starts)):
            worst = max(worst, j - i + 1 - (starts[j] - first + 1) // INTERVAL)
    return worst


def slot_starts(slot, pattern, repeats):
    return [round(slot * (k * len(pattern) + i))
            for k in range(repeats) for i, video in enumerate(pattern) if video]


def most_open(packets, window):
    # most packets with a byte in any window of that many cycles after a slice start
    worst = 0
    for _, end in packets:
        opened = end - 1
        worst = max(worst, sum(1 for start, last in packets
                               if last > opened and start <= opened + window))
    return worst


def sources():
    packet_27 = 188 * CLOCK / 27e6
    slot_3 = 188 * CLOCK / 3e6
    rows = [
        ('bursts: starts 8,820 apart, each whole within 1,200', 'bursts',
         slot_starts(INTERVAL, [1], 40), packet_27),
        ('continuous byte clock: starts 8,820 apart', 'any',
         slot_starts(INTERVAL, [1], 40), INTERVAL - 1),
        ('24 Mbit/s at 3 MHz, video in five slots of six', 'any',
         slot_starts(slot_3, [1, 1, 1, 1, 1, 0], 8), slot_3 - 1),
        ('single program at its own rate, one other in 86 slots', 'any',
         slot_starts(INTERVAL * 85 / 86, [1] * 85 + [0], 1), INTERVAL * 85 / 86 - 1),
        ('seven packets at once at 27 MHz (one datagram)', 'bursts',
         [round(k * 7 * INTERVAL + i * packet_27) for k in range(6) for i in range(7)],
         packet_27),
    ]
    print('sources (n: video starts in T cycles at most n + floor(T / %d))' % INTERVAL)
    print('  %-56s %-7s %2s  %-8s %s' % ('shape', 'timing', 'n', 'setting',
                                         'packets in T_max + j x %d' % INTERVAL))
    good = True
    for shape, timing, starts, length in rows:
        n = excess(starts[:120])
        setting = n - 1 if timing == 'bursts' else n
        if setting > 3:
            print('  %-56s %-7s %2d  outside' % (shape, timing, n))
            continue
        early = BURST if timing == 'bursts' else 0
        packets = [(start, round(start + length)) for start in starts]
        fits = True
        for k in range(17 - setting):
            for more in range(3):
                window = t_max(256 * k, INTERVAL, more, early) - 1
                fits = fits and most_open(packets, window) <= k + 2 + setting + more
        good = good and fits
        print('  %-56s %-7s %2d  %-8d %s' % (shape, timing, n, setting,
                                              'within the term' if fits else 'OVER THE TERM'))
    print()
    return good


def static_tail(margin, apart):
    # words behind the slice header in its own packet: 184 less PES header,
    # delimiter, picture-timing SEI and the slice header with its start code
    held = math.ceil((PAYLOAD - 19 - 6 - 12 - 10) / 7)
    words = limit(3600, margin)
    if words < 0:
        return 'never re-encoded'
    later = 0
    while held + later * PAYLOAD / 7 <= words:
        later += 1
    if later == 0:
        return 'any (%d words behind the header)' % held

    # the tail's last bytes wait for the packet with the next slice header
    return '%d' % math.ceil(((later + apart - 1) * INTERVAL + BURST) / SKIP)


def settings():
    print('settings (limit: most words held for a re-encoded slice)')
    print('  %-8s %-6s %-9s %-9s %-12s %-22s %s' % (
        'setting', 'term', 'R < 256', 'R = 3,600', 'passed from',
        'tail, packets apart', 'tail, back to back'))
    for margin in range(4):
        words = limit(3600, margin)
        print('  %-8d %-6s %-9d %-9s %-12d %-22s %s'
              % (margin, 'k + %d' % (2 + margin), limit(0, margin),
                 words if words >= 0 else 'passed', passed_from(margin),
                 static_tail(margin, 1), static_tail(margin, 0) if margin else 'n/a'))
    print('  (tails in P_Skip of the picture before, from the packet with the')
    print('  next slice header, whole packets)')
    print()


def classify(counts, period, headroom, early, top):
    proven, search, outside = [], [], []
    for size in range(1, top):
        allowed = t_max(size, period, headroom, early)
        if counts[size] < allowed:
            proven.append(size)
        elif densest(size) < allowed:
            search.append(size)
        else:
            outside.append(size)
    return proven, search, outside


def ranges(counts):
    longest = max(uncredited(size) for size in range(1, TOP))
    print('count bound: cheap coded macroblocks free, their bits credited in whole packets')
    print('  R = 3,600: %d (release 1.0 count %d; without credit %d with conversions'
          ' only, %d with every cheap coded macroblock)'
          % (counts[3600], one_a_row(3600), conversions_only(3600), uncredited(3600)))
    print('  longest slice counted without credit %d cycles, arrival rule to %d'
          % (longest, WINDOW))
    print()
    print('where the limit holds, R below the passed-from bound of the setting')
    for timing, early, need in (('bursts', BURST, 0), ('any timing', 0, 1)):
        for headroom in range(3):
            label = ('setting the source needs', 'one setting more', 'two settings more')[headroom]
            print('  %s, %s:' % (timing, label))
            proven, search, outside = classify(counts, INTERVAL, headroom, early, TOP)
            print('    proven by the count bound: %s' % spans(proven))
            print('    rests on the mixes found: %s' % spans(search))
            print('    outside both: %s' % spans(outside))
            for margin in range(need + headroom, 4):
                cut = [r for r in outside if r < passed_from(margin)]
                if cut:
                    over = max(densest(r) - t_max(r, INTERVAL, headroom, early) for r in cut)
                    print('    outside both at setting %d: %s (densest found over T_max by up to %.0f)'
                          % (margin, spans(cut), over))
            print('    R = 3,600: count bound %d, densest found %.0f, T_max %d'
                  % (counts[3600], densest(3600), t_max(3600, INTERVAL, headroom, early)))
    print()
    return longest + BURST <= WINDOW


def main():
    # the grade's clock: the same rule in time, counted in its cycles
    global CLOCK, BURST, INTERVAL, WINDOW
    if '--grade-133' in sys.argv[1:]:
        CLOCK, BURST, INTERVAL, WINDOW = 4e8 / 3, 1333, 9800, 266667
    if not interval():
        print('the interval taken is longer than the stream gives')
        return 1
    if not method_check():
        print('method check failed: the count does not give the release 1.0 figures')
        return 1
    if not brute_check():
        print('the count bound differs from the search of every mix')
        return 1
    if not sources():
        print('a source lets more packets into T_max than its setting allows for')
        return 1
    settings()
    counts = [0] + [count_bound(size) for size in range(1, TOP)]
    if not ranges(counts):
        print('a counted slice is longer than the arrival rule covers')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
