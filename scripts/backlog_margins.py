"""Figures of the backlog margin settings (specification, Backlog pass-through).

    python3 scripts/backlog_margins.py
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
DENSEST = 36.3
DENSEST_FIXED = 111
OLD_INTERVAL = 9024
INTERVAL = 8820
TOP = 4352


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


def count_bound(size):
    # first row at 43, rows started at 73, re-codes as the count allows
    first = min(size, WIDTH)
    cycles = 98 + 43 * first
    rest = size - first
    while rest > 0:
        row = min(rest, WIDTH)
        skips = row - 1
        recoded = min(skips, (2 * skips + 3 + 1) // 3)
        cycles += 73 + 43 * recoded + 30 * (skips - recoded) + (8 if recoded else 0)
        rest -= row
    return cycles


def densest(size):
    return DENSEST * size + DENSEST_FIXED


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


def method_check():
    bound = count_bound(3600)
    old = t_max(3600, OLD_INTERVAL, 0, BURST)
    first = next(r for r in range(1, TOP) if count_bound(r) >= t_max(r, OLD_INTERVAL, 0, BURST))
    margin = min(t_max(r, OLD_INTERVAL, 0, BURST) - densest(r) for r in range(1, TOP))
    print('method check, release 1.0 text at 9,024 cycles in bursts')
    print('  R = 3,600: count bound %d against T_max %d' % (bound, old))
    print('  first R with the count bound over T_max: %d' % first)
    print('  densest found under T_max by at least %.0f cycles' % margin)
    print()
    return bound == 142270 and old == 143184 and first == 1791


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
         slot_starts(INTERVAL, [1], 24), packet_27),
        ('continuous byte clock: starts 8,820 apart', 'any',
         slot_starts(INTERVAL, [1], 24), INTERVAL - 1),
        ('24 Mbit/s at 3 MHz, video in five slots of six', 'any',
         slot_starts(slot_3, [1, 1, 1, 1, 1, 0], 5), slot_3 - 1),
        ('single program at its own rate, one other in 86 slots', 'any',
         slot_starts(INTERVAL * 85 / 86, [1] * 85 + [0], 1), INTERVAL * 85 / 86 - 1),
        ('seven packets at once at 27 MHz (one datagram)', 'bursts',
         [round(k * 7 * INTERVAL + i * packet_27) for k in range(4) for i in range(7)],
         packet_27),
    ]
    print('sources (n: video starts in T cycles at most n + floor(T / %d))' % INTERVAL)
    print('  %-56s %-7s %2s  %-8s %s' % ('shape', 'timing', 'n', 'setting', 'packets in T_max'))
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
            window = t_max(256 * k, INTERVAL, 0, early) - 1
            fits = fits and most_open(packets, window) <= k + 2 + setting
        good = good and fits
        print('  %-56s %-7s %2d  %-8d %s' % (shape, timing, n, setting,
                                              'within the term' if fits else 'OVER THE TERM'))
    print()
    return good


def static_tail(margin):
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
    own = math.ceil(((later + 1) * INTERVAL + BURST) / SKIP)
    shared = math.ceil((later * INTERVAL + BURST) / SKIP)
    return '%d P_Skip, %d with the header in the tail packet' % (own, shared)


def settings():
    print('settings (limit: most words held for a re-encoded slice)')
    print('  %-8s %-6s %-9s %-9s %-12s %s' % ('setting', 'term', 'R < 256', 'R = 3,600',
                                             'passed from', 'static tail passing the next picture'))
    for margin in range(4):
        words = limit(3600, margin)
        print('  %-8d %-6s %-9d %-9s %-12d %s'
              % (margin, 'k + %d' % (2 + margin), limit(0, margin),
                 words if words >= 0 else 'passed', passed_from(margin), static_tail(margin)))
    print()


def classify(period, headroom, early, top):
    proven, search, outside = [], [], []
    for size in range(1, top):
        allowed = t_max(size, period, headroom, early)
        if count_bound(size) < allowed:
            proven.append(size)
        elif densest(size) < allowed:
            search.append(size)
        else:
            outside.append(size)
    return proven, search, outside


def ranges():
    print('where the limit holds, R below the passed-from bound of the setting')
    for timing, early in (('bursts', BURST), ('any timing', 0)):
        for headroom in (0, 1):
            label = 'setting the source needs' if headroom == 0 else 'one setting more'
            print('  %s, %s:' % (timing, label))
            proven, search, outside = classify(INTERVAL, headroom, early, TOP)
            print('    proven by the count bound: %s' % spans(proven))
            print('    rests on the mixes found: %s' % spans(search))
            print('    outside both: %s' % spans(outside))
            for margin in range(4):
                top = passed_from(margin)
                cut = [r for r in outside if r < top]
                if cut:
                    over = max(densest(r) - t_max(r, INTERVAL, headroom, early) for r in cut)
                    print('    outside both at setting %d: %s (densest found over T_max by up to %.0f)'
                          % (margin, spans(cut), over))
            print('    R = 3,600: count bound %d, densest found %.0f, T_max %d'
                  % (count_bound(3600), densest(3600), t_max(3600, INTERVAL, headroom, early)))
    print()


def main():
    if not interval():
        print('the interval taken is longer than the stream gives')
        return 1
    if not method_check():
        print('method check failed: the count bound does not give the release 1.0 figures')
        return 1
    if not sources():
        print('a source lets more packets into T_max than its setting allows for')
        return 1
    settings()
    ranges()
    return 0


if __name__ == '__main__':
    sys.exit(main())
