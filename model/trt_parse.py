from model import bits
from model.bits import BitReader, BitstreamError
from model import trt_mb
from model.trt_mb import P_SHAPES, InputPredictor, TotalField, partitions

HIGH_PROFILES = (100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135)
STORED_SETS = 4
READ_AHEAD = 2048
PASSED_UNIT_TOKENS = 500
BANK_TOKENS = 512
BITS_PER_TOKEN = 23
MAX_MB_BITS = 8191
MAX_LEVEL_PREFIX = 17
PCM_BITS = 384 * 8

KIND_END = 0
KIND_BYTES = 1
KIND_BITS = 2
KIND_RBSP_BEGIN = 3
KIND_RBSP_END = 4
KIND_PES = 5
KIND_SLICE = 6
KIND_PICTURE = 7
KIND_MB = 8
KIND_SUBMB = 9
KIND_REF = 10
KIND_CBP = 11
KIND_BLOCK = 12
KIND_PCM = 13

SLICE_P = 0
SLICE_I = 2

AU_STARTERS = (6, 7, 8, 9, 14, 15, 16, 17, 18)
SLICE_NALS = (1, 2, 5)
PARAMETER_SET_NALS = (7, 8, 13)


class StreamSyntaxError(Exception):
    pass


class Cut(Exception):
    pass


# token words

def bytes_tokens(data):
    tokens = []
    for offset in range(0, len(data), 3):
        chunk = data[offset:offset + 3]
        value = int.from_bytes(chunk, 'big') << 8 * (3 - len(chunk))
        tokens.append(KIND_BYTES << 28 | len(chunk) << 24 | value)
    return tokens


def bits_tokens(text):
    tokens = []
    for offset in range(0, len(text), BITS_PER_TOKEN):
        chunk = text[offset:offset + BITS_PER_TOKEN]
        tokens.append(KIND_BITS << 28 | len(chunk) << 23 | int(chunk, 2))
    return tokens


def end_token(last):
    return KIND_END << 28 | (1 if last else 0)


# parameter sets

class Sps:
    pass


class Pps:
    pass


def checked(value, low, high):
    if value < low or value > high:
        raise StreamSyntaxError('value %d out of %d..%d' % (value, low, high))
    return value


def skip_scaling_list(reader, size):
    last = 8
    following = 8
    for _ in range(size):
        if following:
            delta = checked(reader.se(), -128, 127)
            following = (last + delta + 256) % 256
        last = following or last


def parse_sps(reader):
    sps = Sps()
    sps.profile_idc = reader.read(8)
    reader.read(16)
    sps.sps_id = checked(reader.ue(), 0, 31)
    sps.chroma_format_idc = 1
    sps.separate_colour_plane = 0
    sps.bit_depth_luma = 8
    sps.bit_depth_chroma = 8
    sps.transform_bypass = 0
    if sps.profile_idc in HIGH_PROFILES:
        sps.chroma_format_idc = checked(reader.ue(), 0, 3)
        if sps.chroma_format_idc == 3:
            sps.separate_colour_plane = reader.read(1)
        sps.bit_depth_luma = 8 + checked(reader.ue(), 0, 6)
        sps.bit_depth_chroma = 8 + checked(reader.ue(), 0, 6)
        sps.transform_bypass = reader.read(1)
        if reader.read(1):
            for index in range(8 if sps.chroma_format_idc != 3 else 12):
                if reader.read(1):
                    skip_scaling_list(reader, 16 if index < 6 else 64)
    sps.log2_max_frame_num = 4 + checked(reader.ue(), 0, 12)
    sps.poc_type = checked(reader.ue(), 0, 2)
    sps.log2_max_poc_lsb = 0
    sps.delta_pic_order_always_zero = 0
    if sps.poc_type == 0:
        sps.log2_max_poc_lsb = 4 + checked(reader.ue(), 0, 12)
    elif sps.poc_type == 1:
        sps.delta_pic_order_always_zero = reader.read(1)
        reader.se()
        reader.se()
        for _ in range(checked(reader.ue(), 0, 255)):
            reader.se()
    reader.ue()
    reader.read(1)
    sps.width = 1 + reader.ue()
    sps.height_map_units = 1 + reader.ue()
    sps.frame_mbs_only = reader.read(1)
    sps.height = sps.height_map_units * (2 - sps.frame_mbs_only)
    return sps


def parse_pps(reader):
    pps = Pps()
    pps.pps_id = checked(reader.ue(), 0, 255)
    pps.sps_id = checked(reader.ue(), 0, 31)
    pps.entropy_coding_mode = reader.read(1)
    pps.bottom_field_pic_order = reader.read(1)
    pps.slice_groups = checked(reader.ue(), 0, 7)
    if pps.slice_groups:
        map_type = checked(reader.ue(), 0, 6)
        if map_type == 0:
            for _ in range(pps.slice_groups + 1):
                reader.ue()
        elif map_type == 2:
            for _ in range(pps.slice_groups):
                reader.ue()
                reader.ue()
        elif map_type in (3, 4, 5):
            reader.read(1)
            reader.ue()
        elif map_type == 6:
            size = 1 + reader.ue()
            width = (pps.slice_groups).bit_length()
            for _ in range(size):
                reader.read(width)
    pps.num_ref_idx_l0_default = checked(reader.ue(), 0, 31)
    checked(reader.ue(), 0, 31)
    pps.weighted_pred = reader.read(1)
    reader.read(2)
    pps.pic_init_qp = 26 + checked(reader.se(), -26, 25)
    reader.se()
    reader.se()
    pps.deblocking_control = reader.read(1)
    reader.read(1)
    pps.redundant_pic_cnt_present = reader.read(1)
    pps.transform_8x8_mode = 0
    if reader.more_rbsp_data():
        pps.transform_8x8_mode = reader.read(1)
    return pps


# slice header

class SliceHeader:
    pass


def parse_slice_header(reader, nal_type, nal_ref_idc, sets):
    """Reads as much of the header as the parser needs."""
    header = SliceHeader()
    header.nal_type = nal_type
    header.nal_ref_idc = nal_ref_idc
    header.idr = nal_type == 5
    header.first_mb = reader.ue()
    header.slice_type = checked(reader.ue(), 0, 9)
    header.pps_id = checked(reader.ue(), 0, 255)
    header.frame_num = None
    header.reencode = False
    header.end = reader.position
    pps = sets.pps(header.pps_id)
    if pps is None:
        return header
    sps = sets.sps.get(pps.sps_id)
    if sps.separate_colour_plane:
        reader.read(2)
    header.frame_num = reader.read(sps.log2_max_frame_num)
    header.end = reader.position
    kind = header.slice_type % 5
    header.reencode = (nal_type in (1, 5) and kind in (SLICE_P, SLICE_I)
                       and not pps.entropy_coding_mode and not pps.transform_8x8_mode
                       and not pps.slice_groups and sps.frame_mbs_only
                       and sps.chroma_format_idc == 1 and sps.bit_depth_luma == 8
                       and sps.bit_depth_chroma == 8 and not sps.transform_bypass
                       and sps.width <= 80 and sps.height <= 128
                       and sps.width * sps.height <= 8191)
    if not header.reencode:
        return header

    header.kind = kind
    header.width = sps.width
    header.size = sps.width * sps.height
    checked(header.first_mb, 0, header.size - 1)
    if header.idr:
        reader.ue()
    if sps.poc_type == 0:
        reader.read(sps.log2_max_poc_lsb)
        if pps.bottom_field_pic_order:
            reader.se()
    elif sps.poc_type == 1 and not sps.delta_pic_order_always_zero:
        reader.se()
        if pps.bottom_field_pic_order:
            reader.se()
    if pps.redundant_pic_cnt_present:
        reader.ue()
    header.num_ref_idx = pps.num_ref_idx_l0_default
    if kind == SLICE_P:
        if reader.read(1):
            header.num_ref_idx = reader.ue()
        checked(header.num_ref_idx, 0, 15)
        if reader.read(1):
            while True:
                idc = checked(reader.ue(), 0, 3)
                if idc == 3:
                    break
                reader.ue()
        if pps.weighted_pred:
            reader.ue()
            reader.ue()
            for _ in range(header.num_ref_idx + 1):
                if reader.read(1):
                    reader.se()
                    reader.se()
                if reader.read(1):
                    for _ in range(4):
                        reader.se()
    else:
        header.num_ref_idx = 0
    if nal_ref_idc:
        if header.idr:
            reader.read(2)
        elif reader.read(1):
            while True:
                operation = checked(reader.ue(), 0, 6)
                if operation == 0:
                    break
                if operation in (1, 3):
                    reader.ue()
                if operation == 2:
                    reader.ue()
                if operation in (3, 6):
                    reader.ue()
                if operation == 4:
                    reader.ue()
    header.qp = checked(pps.pic_init_qp + reader.se(), 0, 51)
    if pps.deblocking_control:
        if checked(reader.ue(), 0, 2) != 1:
            reader.se()
            reader.se()
    header.end = reader.position
    return header


class SetTable:
    """Parameter sets of any id in a few entries; a new id takes the entries in turn."""

    def __init__(self):
        self.ids = [None] * STORED_SETS
        self.sets = [None] * STORED_SETS
        self.next = 0

    def find(self, identifier):
        for entry, stored in enumerate(self.ids):
            if stored == identifier:
                return entry
        return None

    def get(self, identifier):
        entry = self.find(identifier)
        return None if entry is None else self.sets[entry]

    def store(self, identifier, value):
        entry = self.find(identifier)
        if entry is None:
            entry = self.next
            self.next = (self.next + 1) % STORED_SETS
        self.ids[entry] = identifier
        self.sets[entry] = value

    def remove(self, identifier):
        entry = self.find(identifier)
        if entry is not None:
            self.ids[entry] = None
            self.sets[entry] = None


class ParameterSets:
    def __init__(self):
        self.sps = SetTable()
        self.pps_table = SetTable()

    def pps(self, pps_id):
        pps = self.pps_table.get(pps_id)
        if pps is None or self.sps.get(pps.sps_id) is None:
            return None
        return pps


# network abstraction layer units

class Nal:
    pass


def new_picture(previous, header):
    if header.first_mb == 0:
        return True
    if header.frame_num is not None and previous.frame_num is not None \
            and header.frame_num != previous.frame_num:
        return True
    return (header.pps_id != previous.pps_id
            or (header.nal_ref_idc == 0) != (previous.nal_ref_idc == 0)
            or header.idr != previous.idr)


class AccessUnit:
    def __init__(self, first):
        self.first = first
        self.state = 'undecided'
        self.held = []
        self.nal_bytes = []
        self.has_slice = False
        self.has_parameter_set = False
        self.last_slice = None


class Parser:
    def __init__(self, config, counters, emitter, rate_control, drain=None):
        self.config = config
        self.counters = counters
        self.emitter = emitter
        self.rate_control = rate_control
        self.drain = drain
        self.sets = ParameterSets()
        self.predictor = InputPredictor()
        self.totals = TotalField()
        self.au = None
        self.reencodable = 0

    # record stream

    def load(self, records):
        """Committed records to ES bytes and events (PES headers and breaks)."""
        committed = []
        pending = []
        for tag, data, pid in records:
            if tag == 3:
                if data & 1:
                    committed += pending
                pending = []
            else:
                pending.append((tag, data, pid))
        self.es = bytearray()
        self.events = []
        header = None
        for tag, data, pid in committed:
            if tag == 1:
                if header is None or header['complete']:
                    header = {'kind': 'pes', 'position': len(self.es), 'bytes': bytearray(),
                              'complete': False, 'pid': pid}
                    self.events.append(header)
                header['bytes'].append(data)
                size = len(header['bytes'])
                if size >= 9 and size == 9 + header['bytes'][8]:
                    header['complete'] = True
                continue
            if header is not None and not header['complete']:
                header = None
            if tag == 0:
                self.es.append(data)
            elif tag == 2:
                self.events.append({'kind': 'break', 'position': len(self.es), 'marked': bool(data & 1)})

    def next_break(self, event_index):
        for index in range(event_index, len(self.events)):
            if self.events[index]['kind'] == 'break':
                return index
        return None

    def next_start(self, position, limit):
        zeros = 0
        for index in range(position, limit):
            byte = self.es[index]
            if byte == 0:
                zeros += 1
            elif byte == 1 and zeros >= 2:
                return index - zeros, index
            else:
                zeros = 0
        return None

    def pass_breaks(self, end):
        """Breaks up to event index end are behind the parser. At a marked break every
        earlier unit has left, and the open output packet is completed."""
        for index in range(self.break_cursor, end):
            event = self.events[index]
            if event['kind'] == 'break' and event['marked'] and self.drain is not None:
                self.drain()
        self.break_cursor = max(self.break_cursor, end)

    def run(self, records):
        self.load(records)
        position = 0
        event_index = 0
        mode = 'discard'
        self.last_attached = -1
        self.break_cursor = 0
        while True:
            if mode == 'discard':
                resume = None
                for index in range(event_index, len(self.events)):
                    event = self.events[index]
                    if event['kind'] == 'pes' and event['complete'] \
                            and event['position'] >= position:
                        resume = index
                        break
                if resume is None:
                    self.pass_breaks(len(self.events))
                    return
                self.pass_breaks(resume)
                position = self.events[resume]['position']
                event_index = resume + 1
                mode = 'hunt'
                self.au = None

            break_index = self.next_break(event_index)
            limit = len(self.es) if break_index is None else self.events[break_index]['position']
            start = self.next_start(position, limit)
            if start is None:
                if break_index is None:
                    return
                self.counters['parse_errors'] += 1
                self.close_au()
                position = limit
                event_index = break_index + 1
                self.pass_breaks(event_index)
                mode = 'discard'
                continue

            nal = Nal()
            nal.first, one = start
            nal.header = one + 1
            if nal.header >= limit:
                if break_index is None:
                    return
                self.counters['parse_errors'] += 1
                self.close_au()
                position = limit
                event_index = break_index + 1
                self.pass_breaks(event_index)
                mode = 'discard'
                continue
            following = self.next_start(nal.header, limit)
            if following is not None:
                nal.end = following[0]
                nal.status = 'complete'
            else:
                nal.end = limit
                nal.status = 'eof' if break_index is None else 'break'
                while nal.end > nal.header + 1 and self.es[nal.end - 1] == 0:
                    nal.end -= 1

            if nal.status == 'eof':
                self.nal(nal, final=True)
                return
            error_position = self.nal(nal)
            if error_position is not None:
                self.counters['parse_errors'] += 1
                self.close_au()
                position = error_position
                mode = 'discard'
                continue
            if nal.status == 'break':
                self.counters['parse_errors'] += 1
                self.close_au()
                position = limit
                event_index = break_index + 1
                self.pass_breaks(event_index)
                mode = 'discard'
                continue
            position = nal.end
            mode = 'nal'

    # access units

    def attach_pes(self, header_position):
        latest = None
        for index in range(self.last_attached + 1, len(self.events)):
            event = self.events[index]
            if event['position'] > header_position:
                break
            if event['kind'] == 'pes' and event['complete']:
                latest = index
        if latest is None:
            return None
        self.last_attached = latest
        return self.events[latest]

    def open_au(self, nal):
        self.close_au()
        self.au = AccessUnit(nal.first)
        pes = self.attach_pes(nal.header)
        if pes is not None:
            tokens = [KIND_PES << 28 | byte for byte in pes['bytes']]
            self.produce({'tokens': tokens, 'kind': 'pes', 'pid': pes['pid']})

    def close_au(self):
        au = self.au
        if au is None:
            return
        if au.state == 'undecided':
            self.decide(au, 'forward')
        if au.state == 'forward':
            self.emitter.end_access_unit()
        self.au = None

    def decide(self, au, state):
        au.state = state
        if state == 'forward':
            for unit in au.held:
                self.emitter.produce(unit)
        else:
            for count in au.nal_bytes:
                self.drop_bytes(count)
        au.held = []
        au.nal_bytes = []

    def count_bytes(self, nal):
        au = self.au
        if au.state == 'undecided':
            au.nal_bytes.append(nal.end - nal.first)
        elif au.state == 'drop':
            self.drop_bytes(nal.end - nal.first)

    def produce(self, unit):
        au = self.au
        if au.state == 'undecided':
            au.held.append(unit)
        elif au.state == 'forward':
            self.emitter.produce(unit)

    def drop_bytes(self, count):
        while count > 0:
            piece = min(count, 0xFFFF)
            self.rate_control.drop(piece)
            count -= piece

    # one NAL unit; returns the ES position after a syntax error in slice data, else None.
    # The last NAL unit of the input has no end: it may close the access unit before it
    # and decide its own, but it makes no units.

    def nal(self, nal, final=False):
        header_byte = self.es[nal.header]
        nal.nal_type = header_byte & 31
        nal.nal_ref_idc = header_byte >> 5 & 3
        payload = self.es[nal.header + 1:nal.end]
        nal.rbsp, nal.rbsp_map = remove_emulation(payload, nal.header + 1)

        slice_header = None
        if nal.nal_type in SLICE_NALS:
            try:
                slice_header = parse_slice_header(BitReader(nal.rbsp), nal.nal_type,
                                                  nal.nal_ref_idc, self.sets)
                if slice_header.reencode and not final:
                    self.header_unit(nal, slice_header)
            except (StreamSyntaxError, BitstreamError):
                if nal.status == 'complete':
                    self.counters['parse_errors'] += 1
                if self.au is not None and not final:
                    self.count_bytes(nal)
                return None

        if self.au is None:
            self.open_au(nal)
        elif nal.nal_type == 9 or (nal.nal_type in AU_STARTERS and self.au.has_slice):
            self.open_au(nal)
        elif slice_header is not None and self.au.has_slice \
                and new_picture(self.au.last_slice, slice_header):
            self.open_au(nal)
        au = self.au
        if nal.nal_type in PARAMETER_SET_NALS and not au.has_slice:
            au.has_parameter_set = True

        if slice_header is not None:
            first_slice = not au.has_slice
            au.has_slice = True
            au.last_slice = slice_header
            if first_slice and au.state == 'undecided':
                last_bit = max(slice_header.end - 1, 0)
                last_byte = nal.rbsp_map[last_bit >> 3] if nal.rbsp else nal.header
                if last_byte - au.first + 1 > READ_AHEAD or au.has_parameter_set:
                    self.decide(au, 'forward')
                elif nal.nal_ref_idc == 0 and self.rate_control.drop_picture():
                    self.decide(au, 'drop')
                    self.counters['pictures_dropped'] += 1
                else:
                    self.decide(au, 'forward')
        if final:
            return None

        if nal.nal_type in (7, 8) and nal.status == 'complete':
            self.parameter_set(nal)

        self.count_bytes(nal)
        if au.state == 'drop':
            return None

        if slice_header is not None and slice_header.reencode:
            ordinal = self.reencodable
            self.reencodable += 1
            if ordinal not in self.config.backlog_passes:
                return self.slice_units(nal, slice_header)
            self.counters['backlog_slices'] += 1
            self.passed_units(nal, input_macroblocks(nal, slice_header))
            return None
        self.passed_units(nal)
        return None

    def parameter_set(self, nal):
        reader = BitReader(nal.rbsp)
        try:
            if nal.nal_type == 7:
                sps = parse_sps(reader)
                self.sets.sps.store(sps.sps_id, sps)
            else:
                pps = parse_pps(reader)
                self.sets.pps_table.store(pps.pps_id, pps)
        except (StreamSyntaxError, BitstreamError):
            self.counters['parse_errors'] += 1
            if nal.nal_type == 7:
                self.sets.sps.remove(leading_id(nal.rbsp, 24))
            else:
                self.sets.pps_table.remove(leading_id(nal.rbsp, 0))

    def passed_units(self, nal, macroblocks=()):
        self.passed_bytes(nal.first, nal.end, macroblocks)

    def passed_bytes(self, first, end, macroblocks=()):
        data = self.es[first:end]
        tokens = bytes_tokens(data)
        for offset in range(0, len(tokens), PASSED_UNIT_TOKENS):
            chunk = tokens[offset:offset + PASSED_UNIT_TOKENS]
            size = min(len(data) - offset * 3, PASSED_UNIT_TOKENS * 3)
            unit = {'tokens': chunk, 'kind': 'passed', 'bytes': size}
            if offset == 0 and macroblocks:
                unit['macroblocks'] = macroblocks
            self.produce(unit)

    # The header unit keeps a start code of at most four bytes. Longer runs of zero bytes go
    # out in passed units ahead of it, so that they do not count towards its token limit.
    def header_unit(self, nal, header):
        first = max(nal.first, nal.header - 4)
        header.lead = (nal.first, first)
        start = bytes(self.es[first:nal.header + 1])
        text = BitReader(nal.rbsp).bit_string(0, header.end)
        tokens = bytes_tokens(start) + [KIND_RBSP_BEGIN << 28]
        tokens.append(KIND_SLICE << 28 | header.kind << 26 | header.num_ref_idx << 22
                      | header.qp << 16 | header.first_mb)
        tokens.append(KIND_PICTURE << 28 | header.size << 7 | header.width)
        tokens += bits_tokens(text)
        if len(tokens) + 1 > BANK_TOKENS:
            raise StreamSyntaxError('slice header longer than a bank')
        header.unit = {'tokens': tokens, 'kind': 'header', 'bits': 8 * len(start) + len(text)}

    # re-encoded slice

    def slice_units(self, nal, header):
        self.passed_bytes(*header.lead)
        self.produce(header.unit)
        reader = BitReader(nal.rbsp, position=header.end)
        complete = nal.status == 'complete'
        stop = reader.last_one() if complete else len(nal.rbsp) * 8
        reader.end = max(stop, header.end)
        decoder = SliceDecoder(self, header, reader, complete, stop)
        error = None
        try:
            decoder.run()
        except Cut:
            pass
        except (StreamSyntaxError, BitstreamError):
            bit = min(max(reader.position - 1, 0), max(len(nal.rbsp) * 8 - 1, 0))
            error = (nal.rbsp_map[bit >> 3] if nal.rbsp else nal.header) + 1
        self.produce({'tokens': [KIND_RBSP_END << 28], 'kind': 'rbsp_end'})
        return error


class InputSide:
    """The input side alone, for the vectors of a slice that leaves byte for byte."""

    def __init__(self):
        self.predictor = InputPredictor()
        self.totals = TotalField()
        self.emitter = self
        self.units = []

    def next_index(self):
        return 0

    def produce(self, unit):
        self.units.append(unit)


def input_macroblocks(nal, header):
    """(address, 16 vectors) of each macroblock of a passed slice, as far as it decodes. The
    chip does not decode the slice, so an error here only ends the list."""
    side = InputSide()
    reader = BitReader(nal.rbsp, position=header.end)
    complete = nal.status == 'complete'
    try:
        stop = reader.last_one() if complete else len(nal.rbsp) * 8
        reader.end = max(stop, header.end)
        SliceDecoder(side, header, reader, complete, stop).run()
    except (Cut, StreamSyntaxError, BitstreamError):
        pass
    return list(side.predictor.stored.items())


def remove_emulation(payload, base):
    rbsp = bytearray()
    positions = []
    zeros = 0
    for offset, byte in enumerate(payload):
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        rbsp.append(byte)
        positions.append(base + offset)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(rbsp), positions


def leading_id(rbsp, skip):
    try:
        reader = BitReader(rbsp)
        reader.read(skip)
        return reader.ue()
    except BitstreamError:
        return None


class SliceDecoder:
    def __init__(self, parser, header, reader, complete, stop):
        self.parser = parser
        self.header = header
        self.reader = reader
        self.complete = complete
        self.stop = stop
        self.predictor = parser.predictor
        self.totals = parser.totals
        self.emitter = parser.emitter

    def read(self, function, *arguments):
        """Reads one element; running out of cut data ends the slice without a syntax error."""
        try:
            return function(*arguments)
        except BitstreamError as error:
            if not self.complete and 'past the end' in str(error):
                raise Cut()
            raise

    def more_data(self):
        if not self.complete:
            if self.reader.position >= self.reader.end:
                raise Cut()
            return True
        return self.reader.position < self.stop

    def run(self):
        header = self.header
        address = header.first_mb
        self.qp = header.qp
        reader = self.reader
        more = True
        while more:
            carry = 0
            if header.kind == SLICE_P:
                start = reader.position
                run = self.read(reader.ue)
                run_bits = reader.position - start
                if address + run > header.size:
                    raise StreamSyntaxError('mb_skip_run beyond the picture')
                for index in range(run):
                    self.skipped(address, run_bits if index == 0 else 0)
                    address += 1
                if run:
                    more = self.more_data()
                    if not more:
                        break
                else:
                    carry = run_bits
            if address >= header.size:
                raise StreamSyntaxError('macroblock address beyond the picture')
            self.coded(address, carry)
            address += 1
            more = self.more_data()

    def start(self, address, intra):
        header = self.header
        mb_x = address % header.width
        mb_y = address // header.width
        self.bank = self.emitter.next_index() & 1
        self.predictor.start(self.bank, mb_x, mb_y, header.width, header.first_mb, intra)
        self.totals.start(mb_x, mb_y, header.width, header.first_mb)

    def skipped(self, address, run_bits):
        if run_bits > MAX_MB_BITS:
            raise StreamSyntaxError('macroblock over %d bits' % MAX_MB_BITS)
        self.start(address, 0)
        vector = self.predictor.skip()
        self.predictor.end()
        self.totals.end()
        token = KIND_MB << 28 | 1 << 27 | self.qp << 16 | run_bits
        self.parser.produce({'tokens': [token], 'kind': 'mb', 'vectors': [vector] * 16})

    def coded(self, address, carry):
        header = self.header
        reader = self.reader
        start = reader.position
        mb_type = self.read(reader.ue)
        if header.kind == SLICE_P:
            checked(mb_type, 0, 30)
            intra = mb_type >= 5
            intra_type = mb_type - 5
        else:
            checked(mb_type, 0, 25)
            intra = True
            intra_type = mb_type
        self.start(address, int(intra))
        tokens = []
        vectors = None
        qp = self.qp

        if not intra:
            sub_types = None
            if mb_type in (3, 4):
                sub_types = [checked(self.read(reader.ue), 0, 3) for _ in range(4)]
                tokens.append(KIND_SUBMB << 28 | sum(value << 4 * index
                                                     for index, value in enumerate(sub_types)))
            groups = 4 if mb_type in (3, 4) else len(trt_mb.P_PARTITIONS[mb_type])
            refs = [0] * groups
            if header.num_ref_idx > 0 and mb_type != 4:
                refs = [checked(self.read(reader.te, header.num_ref_idx), 0, header.num_ref_idx)
                        for _ in range(groups)]
            tokens.append(KIND_REF << 28 | sum(value << 5 * index
                                               for index, value in enumerate(refs)))
            shape = P_SHAPES[mb_type]
            for x4, y4, w4, h4, group in partitions(mb_type, sub_types):
                mvd_x = checked(self.read(reader.se), -32768, 32767)
                mvd_y = checked(self.read(reader.se), -32768, 32767)
                self.predictor.partition(x4, y4, w4, h4, shape, refs[group], mvd_x, mvd_y)
            vectors = list(self.predictor.current)
            cbp = self.read(bits.read_cbp, reader, False)
            tokens.append(KIND_CBP << 28 | cbp)
            intra16 = False
        elif intra_type == 25:
            while reader.position % 8:
                if self.read(reader.read, 1):
                    raise StreamSyntaxError('pcm_alignment_zero_bit is one')
            position = reader.position
            self.read(reader.skip, PCM_BITS)
            tokens.append(KIND_PCM << 28)
            tokens += bits_tokens(reader.bit_string(position, reader.position))
            self.totals.pcm = True
            self.totals.luma = [16] * 16
            self.totals.chroma = [[16] * 4, [16] * 4]
            return self.finish(address, mb_type, qp, start, carry, tokens, None)
        else:
            position = reader.position
            if intra_type == 0:
                for _ in range(16):
                    if not self.read(reader.read, 1):
                        self.read(reader.read, 3)
            checked(self.read(reader.ue), 0, 3)
            tokens += bits_tokens(reader.bit_string(position, reader.position))
            intra16 = intra_type != 0
            if intra16:
                cbp = (15 if intra_type >= 13 else 0) | ((intra_type - 1) // 4 % 3) << 4
            else:
                cbp = self.read(bits.read_cbp, reader, True)
                tokens.append(KIND_CBP << 28 | cbp)

        if cbp or intra16:
            delta = checked(self.read(reader.se), -26, 25)
            qp = (self.qp + delta + 52) % 52
        self.residual(tokens, cbp, intra16)
        return self.finish(address, mb_type, qp, start, carry, tokens, vectors)

    def finish(self, address, mb_type, qp, start, carry, tokens, vectors):
        in_bits = self.reader.position - start + carry
        if in_bits > MAX_MB_BITS:
            raise StreamSyntaxError('macroblock over %d bits' % MAX_MB_BITS)
        self.qp = qp
        self.predictor.end()
        self.totals.end()
        token = KIND_MB << 28 | mb_type << 22 | qp << 16 | in_bits
        self.parser.produce({'tokens': [token] + tokens, 'kind': 'mb', 'vectors': vectors})

    def residual(self, tokens, cbp, intra16):
        luma = cbp & 15
        chroma = cbp >> 4
        if intra16:
            self.block(tokens, 16, 16)
        for index in range(16):
            if luma >> (index >> 2) & 1:
                self.block(tokens, index, 15 if intra16 else 16)
        if chroma:
            self.block(tokens, 17, 4)
            self.block(tokens, 18, 4)
        if chroma == 2:
            for index in range(19, 27):
                self.block(tokens, index, 15)

    def block(self, tokens, index, max_coeff):
        nc = self.totals.nc(index)
        block = self.read(bits.decode_residual, self.reader, nc, max_coeff, MAX_LEVEL_PREFIX)
        self.totals.set(index, block.total_coeff)
        tokens.append(KIND_BLOCK << 28 | index << 23 | block.total_coeff << 18
                      | block.trailing_ones << 16 | len(block.tail))
        tokens += bits_tokens(block.tail)

