import random

from model import gen
from model.gen import Mb, SliceSpec, SLICE_B, SLICE_I, SLICE_P
from model.make_cases import (ARRIVE_BURSTS, FRAME_TICKS, REG_CONTROL, REG_PICTURE_LEVEL,
                              REG_RATE_RATIO, REG_RESIDUAL_LEVEL, VIDEO_INTERVAL_NS, Arrival,
                              Builder, closing_picture, idr, start)


def identity(builder, control=0x1):
    builder.registers[REG_CONTROL] = control
    builder.registers[REG_RATE_RATIO] = 256
    builder.registers[REG_RESIDUAL_LEVEL] = 0xFFFFFF
    builder.registers[REG_PICTURE_LEVEL] = 0xFFFFFF


def paced(builder):
    builder.arrival = Arrival(ARRIVE_BURSTS, interval=VIDEO_INTERVAL_NS)


def video(builder, data, pts=None, dts=None):
    builder.mux.pes(gen.VIDEO_PID, 0xE0, data, pts=pts, dts=dts, length_field=False)


QUIET_MIX = {'skip': 6, 'p16x16': 2}


def p_nals(builder, sps, pps, content, frame_num, aud=1, sei=None, reference=True, mix=None,
           **options):
    size = sps.width_mbs * sps.height_mbs
    mbs = gen.random_mbs(content, SLICE_P, size, mix=mix)
    spec = SliceSpec(pps, SLICE_P, 0, mbs, frame_num=frame_num, poc_lsb=2 * frame_num,
                     nal_ref_idc=2 if reference else 0, **options)
    nals, _ = builder.picture(sps, [spec], aud=aud, sei=sei)
    return nals


def flat_idr(builder, sps, pps, pts):
    """An IDR picture of I_16x16 without residual, small enough for one or two TS packets."""
    size = sps.width_mbs * sps.height_mbs
    spec = SliceSpec(pps, SLICE_I, 0, [Mb('i16x16') for _ in range(size)], idr=True,
                     nal_ref_idc=3)
    nals, _ = builder.picture(sps, [spec], aud=0, nals_before=[sps.nal(), pps.nal()])
    builder.send(nals, pts, pts, random_access=True, filler=False)


def frame(index):
    return 90000 + index * FRAME_TICKS


# PES headers behind the first zero byte of an access unit

def case_pes_rewalk():
    builder = Builder('pes_rewalk', 201, 'access units whose first zero byte lies in the PES '
                      'packet before their own PES header, each followed by a second access '
                      'unit in the same PES packet')
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=28)
    content = builder.content(level=1.0, field=(2, -1))
    builder.filler_mix = (0, 0)
    start(builder)
    idr(builder, sps, pps, content, frame(0))

    sei = [gen.user_data_sei(builder.rng, 24)]
    frame_num = 1
    layouts = [('two trailing zero bytes', b'\x00\x00', 0, False),
               ('the zero_byte of the next start code', b'\x00', 1, False),
               ('one trailing zero byte and a PES packet without payload', b'\x00', 0, True)]
    for text, tail, taken, empty in layouts:
        ahead = p_nals(builder, sps, pps, content, frame_num)
        video(builder, b''.join(ahead) + tail, pts=frame(frame_num))
        frame_num += 1
        if empty:
            video(builder, b'', pts=frame(frame_num))
        first = p_nals(builder, sps, pps, content, frame_num, sei=sei)
        second = p_nals(builder, sps, pps, content, frame_num + 1)
        data = b''.join(first + second)
        video(builder, data[taken:], pts=frame(frame_num), dts=frame(frame_num) - 1800)
        builder.notes.append('pictures %d and %d share a PES packet; the packet ahead ends with %s'
                             % (builder.pictures - 2, builder.pictures - 1, text))
        frame_num += 2
    closing_picture(builder, sps, pps, frame_num, frame(frame_num), poc=2 * frame_num)
    builder.notes.append('pictures are counted from 0, the IDR picture')
    identity(builder)
    return builder


def dense_i_mbs(content, count, pcm=0):
    """I_4x4 macroblocks with residual in every block, every eighth one I_PCM up to pcm of
    them."""
    mbs = []
    for address in range(count):
        if address % 8 == 0 and address // 8 < pcm:
            mbs.append(content.p_mb('ipcm'))
        else:
            mb = content.p_mb('i4x4')
            mbs.append(content.residual(mb, luma_density=1.0, chroma_density=1.0))
    return mbs


def rewalk_fifo(name, seed, margin):
    if margin == 0:
        purpose = ('a 9x6 I picture of about 5,000 bytes in the PES packet after one that ends '
                   'with two zero bytes, video packets 73.5 us apart at backlog_margin 0')
    else:
        purpose = ('a 9x6 I picture in two slices, the second its last macroblock (R = 1), in the '
                   'PES packet after one that ends with two zero bytes, video packets 73.5 us '
                   'apart at backlog_margin %d' % margin)
    builder = Builder(name, seed, purpose)
    sps = gen.Sps(sps_id=0, width_mbs=9, height_mbs=6)
    pps = gen.Pps(0, sps, pic_init_qp=24)
    content = builder.content(level=0.5, field=(3, 1))
    builder.filler_mix = (0, 0)
    start(builder)
    flat_idr(builder, sps, pps, frame(0))
    nals = p_nals(builder, sps, pps, content, 1, mix=QUIET_MIX)
    content = builder.content(level=4.0 if margin == 0 else 2.4)
    video(builder, b''.join(nals) + b'\x00\x00', pts=frame(1))
    size = sps.width_mbs * sps.height_mbs
    if margin == 0:
        mbs = dense_i_mbs(content, size, pcm=4)
        cuts = ((0, size),)
    else:
        mbs = dense_i_mbs(content, size)
        cuts = ((0, size - 1), (size - 1, size))
    specs = [SliceSpec(pps, SLICE_I, first, mbs[first:last], frame_num=2, poc_lsb=4)
             for first, last in cuts]
    nals, _ = builder.picture(sps, specs, aud=1)
    video(builder, b''.join(nals), pts=frame(2))
    builder.values += [('slice_%d_bytes' % index, len(nal)) for index, nal in
                       enumerate(nals[1:])]
    closing_picture(builder, sps, pps, 3, frame(3), poc=6)
    identity(builder, 0x1 | margin << 12)
    paced(builder)
    return builder


# access units without a slice

def case_pes_pending():
    builder = Builder('pes_pending', 204, 'PES packets that hold an access unit without a slice '
                      '(parameter sets, an SEI, an AUD alone, or a slice whose header fails) '
                      'alternate with PES packets that hold a picture')
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=28)
    content = builder.content(level=0.8, field=(-2, 1))
    builder.filler_mix = (0, 0)
    start(builder)
    idr(builder, sps, pps, content, frame(0))

    sei = gen.sei_nal([gen.user_data_sei(builder.rng, 30)])
    lone = [('an AUD, the SPS and the PPS', [gen.aud_nal(1), sps.nal(), pps.nal()], False),
            ('the SPS and the PPS', [sps.nal(), pps.nal()], True),
            ('an AUD and an SEI', [gen.aud_nal(1), sei], False),
            ('an AUD alone', [gen.aud_nal(1)], False),
            ('an AUD and a slice with SliceQPY 52', None, False)]
    frame_num = 1
    size = sps.width_mbs * sps.height_mbs
    for text, nals, intra in lone:
        if nals is None:
            nals = p_nals(builder, sps, pps, content, frame_num, qp=52)
            frame_num += 1
        video(builder, b''.join(nals), pts=frame(frame_num) - 900)
        if intra:
            spec = SliceSpec(pps, SLICE_I, 0, gen.random_mbs(content, SLICE_I, size),
                             frame_num=frame_num, poc_lsb=2 * frame_num, nal_ref_idc=3)
            picture, _ = builder.picture(sps, [spec], aud=0)
        else:
            picture = p_nals(builder, sps, pps, content, frame_num)
        video(builder, b''.join(picture), pts=frame(frame_num), dts=frame(frame_num) - 1800)
        builder.notes.append('a PES packet with %s ahead of picture %d'
                             % (text, builder.pictures - 1))
        frame_num += 1
    closing_picture(builder, sps, pps, frame_num, frame(frame_num), poc=2 * frame_num)
    builder.notes.append('pictures are counted from 0, the IDR picture')
    identity(builder)
    return builder


# a PES header held while u_es_in fills

def pes_words(builder):
    """Words of u_es_in from the last PES header to the last committed packet."""
    from model import trt
    from model.make_cases import fifo_words
    config = trt.Config.from_registers(builder.registers)
    records = trt.run(gen.beats(builder.mux.packets), config).traces['es_rec']
    words, commits = fifo_words(records)
    header = max(index for index, value in enumerate(records)
                 if value >> 8 == 1 and (index == 0 or records[index - 1] >> 8 != 1))
    return commits[-1] - words[header]


def case_pes_full():
    sps = gen.Sps(sps_id=0, width_mbs=80, height_mbs=45, level_idc=31, crop=(0, 0, 0, 0))
    pps = gen.Pps(0, sps, pic_init_qp=26)
    size = sps.width_mbs * sps.height_mbs

    def build(coded):
        builder = Builder('pes_full', 205, 'a 1280x720 picture of 3,600 P_Skip, then at once a '
                          'PES packet with PTS and DTS whose two-row slice (R = 160) fills '
                          'u_es_in to within a few words while the P_Skip are re-tested')
        builder.filler_mix = (0, 0)
        start(builder)
        spec = SliceSpec(pps, SLICE_P, 0, [Mb('skip')] * size, frame_num=1, poc_lsb=2)
        nals, _ = builder.picture(sps, [spec], aud=1, nals_before=[sps.nal(), pps.nal()])
        builder.send(nals, frame(1), filler=False)
        content = gen.Content(random.Random(5), level=2.0, field=(4, -2))
        mbs = [content.p_mb('p16x16') for _ in range(160)]
        for mb in mbs[coded:]:
            mb.luma = [[0] * 16 for _ in range(16)]
            mb.chroma_dc = [[0] * 4, [0] * 4]
            mb.chroma_ac = [[[0] * 15 for _ in range(4)] for _ in range(2)]
        spec = SliceSpec(pps, SLICE_P, size - 160, mbs, frame_num=2, poc_lsb=4)
        nals, _ = builder.picture(sps, [spec], aud=1)
        builder.send(nals, frame(2), frame(2) - 1800, filler=False)
        words = pes_words(builder)
        builder.values.append(('slice_1_bytes', len(nals[-1])))
        builder.values.append(('words_of_the_second_pes_packet', words))
        return builder, words

    # Over 496 words the release point used to pass the held header, and over 512 records
    # are lost, so the packet is fitted in between.
    builder = fitted(build, 499, 503, range(160, 0, -1))
    burst = len(builder.mux.packets)
    closing_picture(builder, sps, pps, 3, frame(3), poc=6, count=80)
    holds = [(number, 1000000 + index * VIDEO_INTERVAL_NS)
             for index, number in enumerate(range(burst, len(builder.mux.packets)))]
    builder.arrival = Arrival(ARRIVE_BURSTS, interval=0, holds=holds)
    builder.notes.append('the bench plays both PES packets in a burst at 27 MHz, while the '
                         'P_Skip of picture 0 take about 108,000 cycles to re-test, and holds '
                         'the closing picture until 1 ms after the first beat')
    builder.backlog_passes = (1,)
    identity(builder)
    return builder


def fitted(build, low, high, choices):
    for choice in choices:
        builder, value = build(choice)
        if low <= value <= high:
            return builder
    raise ValueError('no choice gives %d to %d' % (low, high))


# NAL units a few bytes over a multiple of 4,096 bytes

def sized_b_slice(sps, pps, frame_num, poc, length, reference):
    """A B slice of one picture that is exactly length bytes long from its 00 00 01.

    A few random macroblocks are followed by I_PCM ones, which end byte aligned. A run of
    seven B_Skip ahead of an I_PCM lengthens its mb_skip_run from 1 to 7 bits, which costs one
    byte more, so the count of such runs sets the length to the byte."""
    size = sps.width_mbs * sps.height_mbs
    count = (length - 100) // 386
    content = gen.Content(random.Random(length), level=2.0)
    pcm = [content.p_mb('ipcm') for _ in range(count)]
    skip = Mb('b_skip')

    def draw(seed, runs):
        content.rng = random.Random(seed)
        mbs = gen.random_mbs(content, SLICE_B, 4 + seed % 36,
                             mix={'b_direct': 2, 'b_inter': 3, 'i4x4': 3})
        for index, macroblock in enumerate(pcm):
            mbs += [skip] * (7 if 0 < index <= runs else 0) + [macroblock]
        mbs += [skip] * (size - len(mbs))
        spec = SliceSpec(pps, SLICE_B, 0, mbs, frame_num=frame_num, poc_lsb=poc,
                         nal_ref_idc=2 if reference else 0)
        return gen.encode_picture(sps, content.rng, [spec])[0][0]

    for seed in range(200):
        shortest = len(draw(seed, 0)) - 1
        if shortest <= length < shortest + count:
            nal = draw(seed, length - shortest)
            if len(nal) - 1 == length:
                return nal
    raise ValueError('no B slice of %d bytes' % length)


def case_nal_4k():
    builder = Builder('nal_4k', 206, 'B slices of 4,097, 4,098 and 8,193 bytes from their 00 00 '
                      '01, passed or dropped, each followed by an access unit that starts with '
                      'an AUD, an SEI or its slice')
    sps = gen.Sps(sps_id=0, width_mbs=16, height_mbs=12, max_num_ref_frames=2)
    pps = gen.Pps(0, sps, pic_init_qp=30)
    content = builder.content(level=0.6, field=(1, 1))
    builder.filler_mix = (0, 0)
    start(builder)
    flat_idr(builder, sps, pps, frame(0))
    video(builder, b''.join(p_nals(builder, sps, pps, content, 1, mix=QUIET_MIX)), pts=frame(3),
          dts=frame(0) + 1800)

    sei = [gen.user_data_sei(builder.rng, 20)]
    layouts = [(4097, True, dict(aud=1), 'an AUD'),
               (4098, False, dict(aud=None, sei=sei), 'an SEI'),
               (8193, True, dict(aud=None), 'its slice')]
    frame_num = 2
    for index, (length, reference, options, text) in enumerate(layouts):
        nal = sized_b_slice(sps, pps, frame_num, 2 + 2 * index, length, reference)
        builder.pictures += 1
        video(builder, gen.aud_nal(2) + nal, pts=frame(1 + index), dts=frame(1 + 3 * index))
        picture = p_nals(builder, sps, pps, content, frame_num + int(reference), mix=QUIET_MIX,
                         **options)
        video(builder, b''.join(picture), pts=frame(4 + 3 * index), dts=frame(2 + 3 * index))
        builder.notes.append('picture %d: a %s B slice of %d bytes, then picture %d starts with %s'
                             % (builder.pictures - 2, 'reference' if reference else
                                'non-reference', length, builder.pictures - 1, text))
        frame_num += 1 + int(reference)
    closing_picture(builder, sps, pps, frame_num, frame(12), poc=40, count=sps.width_mbs)
    builder.notes.append('pictures are counted from 0, the IDR picture')
    builder.registers[REG_CONTROL] = 0x1
    builder.registers[REG_RATE_RATIO] = 128
    builder.registers[REG_RESIDUAL_LEVEL] = 0xFFFFFF
    builder.registers[REG_PICTURE_LEVEL] = 0
    return builder


# token limit of the header unit

def header_bits(sps, spec):
    writer = gen.SliceEncoder(sps)
    bits_writer = gen.BitWriter()
    writer.header(bits_writer, spec)
    return len(bits_writer)


def long_marking(sps, pps, frame_num, tokens):
    """A P slice header whose unit holds tokens tokens: two BYTES for the start code and NAL
    header byte, RBSP_BEGIN, SLICE, PICTURE, the BITS tokens and END. The header carries a list of
    memory_management_control_operation 1."""
    wanted = (tokens - 6) * 23

    def spec_for(marking):
        return SliceSpec(pps, SLICE_P, 0, [], frame_num=frame_num, poc_lsb=2 * frame_num,
                         marking=marking)

    marking = []
    while header_bits(sps, spec_for(marking + [(1, 40000)])) <= wanted - 22:
        marking.append((1, 40000))
    for value in range(40000):
        trial = marking + [(1, value)]
        if wanted - 22 <= header_bits(sps, spec_for(trial)) <= wanted:
            return trial
    raise ValueError('no header unit of %d tokens' % tokens)


def case_header_limit():
    builder = Builder('header_limit', 207, 'P slices whose header units hold 512, 513 and 520 '
                      'tokens through long lists of memory_management_control_operation 1, each '
                      'in a PES packet of its own after a picture with a short header')
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=28)
    content = builder.content(level=0.8, field=(1, -2))
    builder.filler_mix = (0, 0)
    start(builder)
    flat_idr(builder, sps, pps, frame(0))
    frame_num = 1
    for tokens in (513, 520, 512):
        short = p_nals(builder, sps, pps, content, frame_num, mix=QUIET_MIX)
        video(builder, b''.join(short), pts=frame(frame_num))
        frame_num += 1
        marking = long_marking(sps, pps, frame_num, tokens)
        long = p_nals(builder, sps, pps, content, frame_num, mix=QUIET_MIX, marking=marking)
        video(builder, b''.join(long), pts=frame(frame_num))
        builder.notes.append('picture %d: a header unit of %d tokens (%d operations), %s'
                             % (builder.pictures - 1, tokens, len(marking),
                                'discarded' if tokens > 512 else 're-encoded'))
        frame_num += 1
    video(builder, b''.join(p_nals(builder, sps, pps, content, frame_num, mix=QUIET_MIX)),
          pts=frame(frame_num))
    closing_picture(builder, sps, pps, frame_num + 1, frame(frame_num + 1), poc=40)
    builder.notes.append('pictures are counted from 0, the IDR picture')
    identity(builder)
    return builder


def zero_unit(builder, sps, pps, content, frame_num, zeros, reference):
    """An AUD, a short SEI, a run of zero bytes and a P slice with a three-byte start code."""
    size = sps.width_mbs * sps.height_mbs
    spec = SliceSpec(pps, SLICE_P, 0, gen.random_mbs(content, SLICE_P, size), frame_num=frame_num,
                     poc_lsb=2 * frame_num, nal_ref_idc=2 if reference else 0, long_start=False)
    nals, _ = builder.picture(sps, [spec], aud=1, sei=[gen.user_data_sei(builder.rng, 24)])
    return b''.join(nals[:-1]) + bytes(zeros) + nals[-1]


def case_zero_header():
    builder = Builder('zero_header', 208, 'a non-reference P slice after a run of 3,208 zero '
                      'bytes, paced, PICTURE_LEVEL 0; the run comes out unchanged and the slice '
                      'is re-encoded')
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=26)
    content = builder.content(level=1.0, field=(2, 2))
    builder.filler_mix = (0, 0)
    start(builder)
    flat_idr(builder, sps, pps, frame(0))
    video(builder, b''.join(p_nals(builder, sps, pps, content, 1)), pts=frame(1))
    video(builder, zero_unit(builder, sps, pps, content, 2, 3208, False), pts=frame(2))
    builder.notes.append('picture 2 holds an AUD, an SEI, 3,208 zero bytes and a slice whose '
                         'start code is 00 00 01; its read-ahead passes 2,048 bytes, so it is '
                         'forwarded')
    video(builder, b''.join(p_nals(builder, sps, pps, content, 2)), pts=frame(3))
    closing_picture(builder, sps, pps, 3, frame(4), poc=8)
    builder.registers[REG_RATE_RATIO] = 128
    builder.registers[REG_RESIDUAL_LEVEL] = 0
    builder.registers[REG_PICTURE_LEVEL] = 0
    paced(builder)
    return builder


# read-ahead through runs of zero bytes

def case_zero_read_ahead():
    builder = Builder('zero_read_ahead', 209, 'an access unit of an AUD, an SEI, 5,040 zero bytes '
                      'and a P slice in one PES packet, paced; it is forwarded once its read-ahead '
                      'passes 2,048 bytes')
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=26)
    content = builder.content(level=1.0, field=(-1, 2))
    builder.filler_mix = (0, 0)
    start(builder)
    flat_idr(builder, sps, pps, frame(0))
    video(builder, zero_unit(builder, sps, pps, content, 1, 5040, True), pts=frame(1))
    video(builder, b''.join(p_nals(builder, sps, pps, content, 2)), pts=frame(2))
    closing_picture(builder, sps, pps, 3, frame(3), poc=6)
    identity(builder)
    paced(builder)
    return builder


def case_zero_runs():
    builder = Builder('zero_runs', 210, 'a run of 1,635 zero bytes ahead of an SEI that ends its '
                      'PES packet, then a PES packet that starts with 1,873 zero bytes ahead of an '
                      'AUD and a reference P slice')
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=26)
    content = builder.content(level=1.0, field=(3, 0))
    builder.filler_mix = (0, 0)
    start(builder)
    flat_idr(builder, sps, pps, frame(0))
    picture = p_nals(builder, sps, pps, content, 1)
    sei = gen.sei_nal([gen.user_data_sei(builder.rng, 30)])
    video(builder, b''.join(picture) + bytes(1635) + sei, pts=frame(1))
    picture = p_nals(builder, sps, pps, content, 2)
    video(builder, bytes(1873) + b''.join(picture), pts=frame(2))
    video(builder, b''.join(p_nals(builder, sps, pps, content, 3)), pts=frame(3))
    closing_picture(builder, sps, pps, 4, frame(4), poc=8)
    builder.notes.append('the SEI after picture 1 makes an access unit without a slice, which is '
                         'forwarded; picture 2 keeps its PES header')
    identity(builder)
    return builder


CASES = {
    'pes_rewalk': case_pes_rewalk,
    'pes_rewalk_fifo': lambda: rewalk_fifo('pes_rewalk_fifo', 202, 0),
    'pes_rewalk_margin': lambda: rewalk_fifo('pes_rewalk_margin', 203, 3),
    'pes_pending': case_pes_pending,
    'pes_full': case_pes_full,
    'nal_4k': case_nal_4k,
    'header_limit': case_header_limit,
    'zero_header': case_zero_header,
    'zero_read_ahead': case_zero_read_ahead,
    'zero_runs': case_zero_runs,
}
