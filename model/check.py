import argparse
import os
import random
import sys

from model import bits
from model.bits import BitReader, BitstreamError

P_KINDS = ['p16x16', 'p16x8', 'p8x16', 'p8x8', 'p8x8ref0']
PARTITIONS = {
    'p16x16': ('16x16', [(0, 0, 4, 4)]),
    'p16x8': ('16x8', [(0, 0, 4, 2), (0, 2, 4, 2)]),
    'p8x16': ('8x16', [(0, 0, 2, 4), (2, 0, 2, 4)]),
}
SUB_PARTITIONS = [
    [(0, 0, 2, 2)],
    [(0, 0, 2, 1), (0, 1, 2, 1)],
    [(0, 0, 1, 2), (1, 0, 1, 2)],
    [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)],
]

B_PAIRS = [('L0', 'L0'), ('L1', 'L1'), ('L0', 'L1'), ('L1', 'L0'), ('L0', 'Bi'),
           ('L1', 'Bi'), ('Bi', 'L0'), ('Bi', 'L1'), ('Bi', 'Bi')]
B_MODES = {1: ['L0'], 2: ['L1'], 3: ['Bi']}
for pair_index, pair in enumerate(B_PAIRS):
    B_MODES[4 + 2 * pair_index] = list(pair)
    B_MODES[5 + 2 * pair_index] = list(pair)
B_SUB = [('direct', 0)] + [(mode, 0) for mode in ('L0', 'L1', 'Bi')] + [
    ('L0', 1), ('L0', 2), ('L1', 1), ('L1', 2), ('Bi', 1), ('Bi', 2),
    ('L0', 3), ('L1', 3), ('Bi', 3)]


def block_position(index):
    return (index % 2) + 2 * (index // 4 % 2), (index // 2 % 2) + 2 * (index // 8)


class CheckError(Exception):
    pass


# transport stream

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('//'):
                values.append(int(line, 16))
    return values


def packets_from_beats(values, err_bit=9, sync_bit=8):
    """Group beats into packets at sync; returns (bytes, err) for each group."""
    groups = []
    for value in values:
        if value >> sync_bit & 1 or not groups:
            groups.append([bytearray(), bool(value >> err_bit & 1)])
        groups[-1][0].append(value & 0xFF)
    return [(bytes(data), err) for data, err in groups]


class VideoPid:
    """Reassembles the PES packets of one PID and checks the transport layer."""

    def __init__(self, pid, strict=True):
        self.pid = pid
        self.strict = strict
        self.errors = []
        self.pes = []
        self.counter = None
        self.current = None
        self.packets = 0
        self.pcr = []

    def error(self, text):
        self.errors.append(text)

    def feed(self, packet, index, err=False):
        if len(packet) != 188 or packet[0] != 0x47:
            if self.strict:
                self.error('packet %d: bad length or sync byte' % index)
            elif packet[:1] == b'\x47' and len(packet) >= 3 \
                    and ((packet[1] & 0x1F) << 8 | packet[2]) == self.pid:
                self.lose()
            return
        pid = (packet[1] & 0x1F) << 8 | packet[2]
        if pid != self.pid:
            return
        self.packets += 1
        tei = packet[1] >> 7
        unit_start = packet[1] >> 6 & 1
        scrambling = packet[3] >> 6
        control = packet[3] >> 4 & 3
        counter = packet[3] & 15
        if err or tei or scrambling:
            if self.strict:
                self.error('packet %d: error flag or scrambling on the video PID' % index)
            self.lose()
            return
        if control == 0:
            self.error('packet %d: adaptation_field_control 0' % index)
            return
        position = 4
        if control & 2:
            length = packet[4]
            if length > 183 or (control == 3 and length > 182):
                self.error('packet %d: adaptation_field_length %d' % (index, length))
                return
            if length:
                flags = packet[5]
                field = 6
                if flags & 0x10:
                    base = int.from_bytes(packet[field:field + 6], 'big')
                    self.pcr.append((index, (base >> 15) * 300 + (base & 0x1FF)))
                    if (base >> 9) & 0x3F != 0x3F and self.strict:
                        self.error('packet %d: PCR reserved bits' % index)
                    field += 6
                if flags & 0x08:
                    field += 6
                if flags & 0x04:
                    field += 1
                if field > 5 + length:
                    self.error('packet %d: adaptation field overrun' % index)
                if self.strict and any(byte != 0xFF for byte in packet[field:5 + length]) \
                        and not flags & 0x03:
                    self.error('packet %d: stuffing bytes are not 0xFF' % index)
            position = 5 + length
            if control == 2 and position != 188:
                self.error('packet %d: adaptation-only packet of length %d' % (index, length))
        if control & 1:
            if self.counter is not None:
                expected = (self.counter + 1) & 15
                if counter == self.counter:
                    if self.strict:
                        self.error('packet %d: duplicate continuity counter' % index)
                    return
                if counter != expected:
                    if self.strict:
                        self.error('packet %d: continuity counter %d, expected %d'
                                   % (index, counter, expected))
                    self.lose()
                    return
            self.counter = counter
        elif self.counter is not None and counter != self.counter and self.strict:
            self.error('packet %d: adaptation-only continuity counter %d, last %d'
                       % (index, counter, self.counter))
        if not control & 1:
            return
        payload = packet[position:]
        if unit_start:
            self.close()
            self.current = {'data': bytearray(payload), 'packet': index, 'lost': False}
        elif self.current is not None:
            if not self.current['lost']:
                self.current['data'] += payload
        elif self.strict:
            self.error('packet %d: payload before the first PES header' % index)

    def lose(self):
        # the packet after a lost one is taken whatever its continuity counter
        self.counter = None
        if self.current is not None:
            self.current['lost'] = True

    def close(self):
        if self.current is None:
            return
        data = bytes(self.current['data'])
        record = {'packet': self.current['packet'], 'lost': self.current['lost']}
        try:
            record.update(parse_pes_header(data))
        except CheckError as error:
            self.error('PES at packet %d: %s' % (self.current['packet'], error))
            self.current = None
            return
        length = record['length']
        if length and 6 + length != len(data) and not record['lost']:
            if 6 + length > len(data) or any(byte != 0xFF for byte in data[6 + length:]):
                self.error('PES at packet %d: PES_packet_length %d, %d bytes carried'
                           % (self.current['packet'], length, len(data) - 6))
        end = 6 + length if length else len(data)
        record['payload'] = data[record['header_size']:end]
        self.pes.append(record)
        self.current = None


def parse_pes_header(data):
    if len(data) < 9 or data[0:3] != b'\x00\x00\x01':
        raise CheckError('no PES start code prefix')
    stream_id = data[3]
    length = data[4] << 8 | data[5]
    if data[6] >> 6 != 2:
        raise CheckError('PES header marker bits')
    flags = data[7] >> 6
    header_length = data[8]
    if 9 + header_length > len(data):
        raise CheckError('PES header longer than the packet')
    fields = data[9:9 + header_length]
    record = {'stream_id': stream_id, 'length': length, 'header_size': 9 + header_length,
              'header': data[:9 + header_length], 'pts': None, 'dts': None}
    if flags == 1:
        raise CheckError('PTS_DTS_flags 01')
    position = 0
    for name, present, prefix in (('pts', flags & 2, 3 if flags == 3 else 2),
                                  ('dts', flags == 3, 1)):
        if not present:
            continue
        stamp = fields[position:position + 5]
        if len(stamp) < 5 or stamp[0] >> 4 != prefix or not stamp[0] & stamp[2] & stamp[4] & 1:
            raise CheckError('%s marker bits' % name.upper())
        record[name] = ((stamp[0] >> 1 & 7) << 30 | stamp[1] << 22 | (stamp[2] >> 1) << 15
                        | stamp[3] << 7 | stamp[4] >> 1)
        position += 5
    return record


# NAL units

def split_nal_units(stream):
    units = []
    position = stream.find(b'\x00\x00\x01')
    while position >= 0:
        start = position + 3
        following = stream.find(b'\x00\x00\x01', start)
        end = len(stream) if following < 0 else following
        body = stream[start:end]
        if following >= 0:
            body = body.rstrip(b'\x00')
        units.append((position, body))
        position = following
    return units


AU_STARTERS = (6, 7, 8, 9, 14, 15, 16, 17, 18)


class Sps:
    pass


class Pps:
    pass


class MbRecord:
    def __init__(self, address, kind):
        self.address = address
        self.kind = kind
        self.mb_type = None
        self.sub_types = None
        self.refs = None
        self.mvds = []
        self.mv = [(0, 0)] * 16
        self.ref = [-1] * 16
        self.skip_pred = None
        self.qp = None
        self.qp_delta = None
        self.cbp = 0
        self.modes = None
        self.chroma_mode = None
        self.i16_mode = None
        self.pcm = None
        self.residual = {}
        self.bits = 0

    def intra(self):
        return self.kind in ('i4x4', 'i16x16', 'ipcm')

    def has_residual(self):
        return any(any(levels) for levels in self.residual.values())

    def describe(self):
        return '%s mv %s ref %s qp %s cbp %d' % (self.kind, self.mv[0], self.ref[0], self.qp,
                                                self.cbp)


class Frame:
    """4x4-grid store of one picture for neighbour derivation."""

    def __init__(self, sps):
        self.width = sps.width
        self.height = sps.height
        self.columns = self.width * 4
        self.rows = self.height * 4
        size = self.columns * self.rows
        self.mv = [(0, 0)] * size
        self.ref = [-1] * size
        self.intra = [False] * size
        self.total = [0] * size
        self.modes = [-1] * size
        self.chroma = [[0] * (self.width * self.height * 4) for _ in range(2)]
        self.records = {}

    def address_of(self, gx, gy):
        return (gy // 4) * self.width + gx // 4

    def available(self, gx, gy, current, first_mb, decoded=None):
        if gx < 0 or gy < 0 or gx >= self.columns or gy >= self.rows:
            return False
        address = self.address_of(gx, gy)
        if address < first_mb or address > current:
            return False
        if address == current and decoded is not None:
            return decoded[(gy % 4) * 4 + gx % 4]
        return True

    def motion(self, gx, gy, current, first_mb, decoded):
        if not self.available(gx, gy, current, first_mb, decoded):
            return False, (0, 0), -1
        index = gy * self.columns + gx
        if self.intra[index]:
            return True, (0, 0), -1
        return True, self.mv[index], self.ref[index]


def mv_prediction(frame, current, first_mb, gx, gy, width, height, ref, shape, part, decoded):
    a = frame.motion(gx - 1, gy, current, first_mb, decoded)
    b = frame.motion(gx, gy - 1, current, first_mb, decoded)
    c = frame.motion(gx + width, gy - 1, current, first_mb, decoded)
    if not c[0]:
        c = frame.motion(gx - 1, gy - 1, current, first_mb, decoded)
    if shape == '16x8' and part == 0 and b[2] == ref:
        return b[1]
    if shape == '16x8' and part == 1 and a[2] == ref:
        return a[1]
    if shape == '8x16' and part == 0 and a[2] == ref:
        return a[1]
    if shape == '8x16' and part == 1 and c[2] == ref:
        return c[1]
    if not b[0] and not c[0] and a[0]:
        b = c = a
    same = [n for n in (a, b, c) if n[2] == ref]
    if len(same) == 1:
        return same[0][1]
    xs = sorted(n[1][0] for n in (a, b, c))
    ys = sorted(n[1][1] for n in (a, b, c))
    return xs[1], ys[1]


def skip_prediction(frame, current, first_mb, gx, gy):
    decoded = [False] * 16
    a = frame.motion(gx - 1, gy, current, first_mb, decoded)
    b = frame.motion(gx, gy - 1, current, first_mb, decoded)
    if not a[0] or not b[0]:
        return 0, 0
    if (a[2] == 0 and a[1] == (0, 0)) or (b[2] == 0 and b[1] == (0, 0)):
        return 0, 0
    return mv_prediction(frame, current, first_mb, gx, gy, 4, 4, 0, '16x16', 0, decoded)


class Slice:
    def key(self):
        return (self.period, self.frame_num, self.pps.pps_id, self.nal_ref_idc != 0, self.idr,
                self.idr_pic_id, self.poc)


class Picture:
    def __init__(self, first):
        self.slices = [first]
        self.frame_num = first.frame_num
        self.idr = first.idr
        self.nal_ref_idc = first.nal_ref_idc
        self.key = first.key()
        self.records = {}
        self.damaged = False


def skip_scaling_list(reader, size):
    last = 8
    following = 8
    for _ in range(size):
        if following:
            delta = reader.se()
            if delta < -128 or delta > 127:
                raise BitstreamError('delta_scale %d' % delta)
            following = (last + delta + 256) % 256
        last = following or last


class Video:
    """Parser of one H.264 elementary stream, reporting syntax errors."""

    def __init__(self):
        self.sps = {}
        self.pps = {}
        self.pictures = []
        self.errors = []
        self.nal_count = 0
        self.units = []
        self.frame = None
        self.previous = None
        self.periods = 0
        self.headers = []
        self.prefix = []
        self.offset = 0
        self.last_start = -1

    def error(self, text):
        self.errors.append(text)

    def parse(self, stream, cuts=(), headers=()):
        """headers: (offset in the stream, PES header bytes) of each PES packet."""
        self.headers = list(headers)
        units = split_nal_units(stream)
        for index, (offset, body) in enumerate(units):
            following = units[index + 1][0] if index + 1 < len(units) else len(stream) + 1
            damaged = any(offset < cut < following for cut in cuts)
            errors = len(self.errors)
            self.offset = offset
            self.nal(body, '@%d' % offset)
            if damaged:
                del self.errors[errors:]
                if body and body[0] & 31 in (1, 5) and self.pictures:
                    self.pictures[-1].damaged = True

    def nal(self, body, where=''):
        self.nal_count += 1
        if not body:
            self.error('%s: empty NAL unit' % where)
            return
        header = body[0]
        if header & 0x80:
            self.error('%s: forbidden_zero_bit set' % where)
            return
        nal_ref_idc = header >> 5
        nal_type = header & 31
        rbsp, _ = bits.remove_emulation(body[1:])
        self.units.append((nal_type, nal_ref_idc, body))
        # a delimiter after slice-less units ends their access unit, which
        # takes the PES headers up to its start
        if nal_type == 9 and self.prefix:
            self.last_start = self.prefix[0][0]
            self.prefix = []
        if nal_type not in (1, 5) and (self.prefix or nal_type in AU_STARTERS):
            self.prefix.append((self.offset, body))
        try:
            if nal_type == 7:
                self.parse_sps(BitReader(rbsp))
            elif nal_type == 8:
                self.parse_pps(BitReader(rbsp))
            elif nal_type == 9:
                reader = BitReader(rbsp)
                reader.read(3)
                reader.rbsp_trailing_bits()
                self.previous = None
            elif nal_type == 6:
                self.parse_sei(rbsp)
                self.previous = None
            elif nal_type in (1, 5):
                self.parse_slice(BitReader(rbsp), nal_type, nal_ref_idc, body)
            elif nal_type == 12:
                data = rbsp.rstrip(b'\x00')
                if not data.endswith(b'\x80') or data[:-1].strip(b'\xff'):
                    raise BitstreamError('filler data is not 0xFF bytes')
        except BitstreamError as error:
            self.error('%s: NAL type %d: %s' % (where, nal_type, error))
        except KeyError as error:
            self.error('%s: NAL type %d: missing parameter set %s' % (where, nal_type, error))

    def parse_sps(self, reader):
        sps = Sps()
        sps.profile_idc = reader.read(8)
        reader.read(8)
        sps.level_idc = reader.read(8)
        sps.sps_id = reader.ue()
        if sps.sps_id > 31:
            raise BitstreamError('seq_parameter_set_id %d' % sps.sps_id)
        if sps.profile_idc in (100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135):
            if reader.ue() != 1:
                raise BitstreamError('chroma_format_idc other than 1')
            if reader.ue() or reader.ue():
                raise BitstreamError('bit depth other than 8')
            reader.read(1)
            if reader.read(1):
                for index in range(8):
                    if reader.read(1):
                        skip_scaling_list(reader, 16 if index < 6 else 64)
        sps.log2_max_frame_num = reader.ue() + 4
        if sps.log2_max_frame_num > 16:
            raise BitstreamError('log2_max_frame_num %d' % sps.log2_max_frame_num)
        sps.poc_type = reader.ue()
        if sps.poc_type == 0:
            sps.log2_max_poc_lsb = reader.ue() + 4
            if sps.log2_max_poc_lsb > 16:
                raise BitstreamError('log2_max_pic_order_cnt_lsb %d' % sps.log2_max_poc_lsb)
        elif sps.poc_type == 1:
            sps.delta_pic_order_always_zero = reader.read(1)
            sps.offset_for_non_ref_pic = reader.se()
            sps.offset_for_top_to_bottom_field = reader.se()
            for value in (sps.offset_for_non_ref_pic, sps.offset_for_top_to_bottom_field):
                if not -2 ** 31 <= value < 2 ** 31:
                    raise BitstreamError('picture order offset %d out of range' % value)
            cycle = reader.ue()
            if cycle > 255:
                raise BitstreamError('num_ref_frames_in_pic_order_cnt_cycle %d' % cycle)
            sps.offset_for_ref_frame = [reader.se() for _ in range(cycle)]
        elif sps.poc_type != 2:
            raise BitstreamError('pic_order_cnt_type %d' % sps.poc_type)
        sps.max_num_ref_frames = reader.ue()
        reader.read(1)
        sps.width = reader.ue() + 1
        map_height = reader.ue() + 1
        sps.frame_mbs_only = reader.read(1)
        if not sps.frame_mbs_only:
            reader.read(1)
        sps.height = map_height * (2 - sps.frame_mbs_only)
        sps.rbsp = reader.data
        reader.read(1)
        if reader.read(1):
            for _ in range(4):
                reader.ue()
        if not reader.read(1):
            reader.rbsp_trailing_bits()
        self.sps[sps.sps_id] = sps

    def parse_pps(self, reader):
        pps = Pps()
        pps.pps_id = reader.ue()
        if pps.pps_id > 255:
            raise BitstreamError('pic_parameter_set_id %d' % pps.pps_id)
        pps.sps = self.sps[reader.ue()]
        pps.rbsp = reader.data
        pps.entropy_coding_mode = reader.read(1)
        pps.bottom_field_pic_order = reader.read(1)
        if reader.ue() != 0:
            raise BitstreamError('slice groups are not supported by the checker')
        pps.num_ref_idx_l0 = reader.ue() + 1
        pps.num_ref_idx_l1 = reader.ue() + 1
        if pps.num_ref_idx_l0 > 32 or pps.num_ref_idx_l1 > 32:
            raise BitstreamError('num_ref_idx default out of range')
        pps.weighted_pred = reader.read(1)
        pps.weighted_bipred = reader.read(2)
        pps.pic_init_qp = 26 + reader.se()
        if not 0 <= pps.pic_init_qp <= 51:
            raise BitstreamError('pic_init_qp %d' % pps.pic_init_qp)
        reader.se()
        pps.chroma_qp_index_offset = reader.se()
        if not -12 <= pps.chroma_qp_index_offset <= 12:
            raise BitstreamError('chroma_qp_index_offset out of range')
        pps.deblocking_control = reader.read(1)
        pps.constrained_intra_pred = reader.read(1)
        pps.redundant_pic_cnt_present = reader.read(1)
        pps.transform_8x8_mode = 0
        if reader.more_rbsp_data():
            pps.transform_8x8_mode = reader.read(1)
            if reader.read(1):
                raise BitstreamError('scaling matrices are not supported by the checker')
            reader.se()
        reader.rbsp_trailing_bits()
        self.pps[pps.pps_id] = pps

    def parse_sei(self, rbsp):
        position = 0
        while True:
            values = []
            for _ in range(2):
                value = 0
                while True:
                    if position >= len(rbsp):
                        raise BitstreamError('SEI message runs past the NAL unit')
                    byte = rbsp[position]
                    position += 1
                    value += byte
                    if byte != 255:
                        break
                values.append(value)
            position += values[1]
            if position >= len(rbsp):
                raise BitstreamError('SEI payload runs past the NAL unit')
            if rbsp[position] == 0x80 and position == len(rbsp) - 1:
                return

    def parse_slice(self, reader, nal_type, nal_ref_idc, body):
        piece = Slice()
        piece.nal_type = nal_type
        piece.nal_ref_idc = nal_ref_idc
        piece.idr = nal_type == 5
        piece.body = body
        piece.first_mb = reader.ue()
        piece.slice_type = reader.ue()
        if piece.slice_type > 9:
            raise BitstreamError('slice_type %d' % piece.slice_type)
        kind = piece.slice_type % 5
        if kind > 2:
            raise BitstreamError('SP and SI slices are not supported')
        pps = self.pps[reader.ue()]
        sps = pps.sps
        piece.pps = pps
        piece.frame_num = reader.read(sps.log2_max_frame_num)
        piece.field = 0
        if not sps.frame_mbs_only:
            piece.field = reader.read(1)
            if piece.field:
                reader.read(1)
        piece.idr_pic_id = reader.ue() if piece.idr else None
        if piece.idr_pic_id is not None and piece.idr_pic_id > 65535:
            raise BitstreamError('idr_pic_id %d' % piece.idr_pic_id)
        piece.poc = None
        if sps.poc_type == 0:
            piece.poc = reader.read(sps.log2_max_poc_lsb)
            if pps.bottom_field_pic_order and not piece.field:
                reader.se()
        elif sps.poc_type == 1 and not sps.delta_pic_order_always_zero:
            piece.poc = reader.se()
            if pps.bottom_field_pic_order and not piece.field:
                reader.se()
        if pps.redundant_pic_cnt_present:
            reader.ue()
        if kind == 1:
            reader.read(1)
        piece.active = [pps.num_ref_idx_l0, pps.num_ref_idx_l1]
        if kind in (0, 1):
            if reader.read(1):
                piece.active[0] = reader.ue() + 1
                if kind == 1:
                    piece.active[1] = reader.ue() + 1
            if max(piece.active) > 32:
                raise BitstreamError('num_ref_idx_active over 32')
            for _ in range(2 if kind == 1 else 1):
                if reader.read(1):
                    while True:
                        idc = reader.ue()
                        if idc == 3:
                            break
                        if idc > 5:
                            raise BitstreamError('modification_of_pic_nums_idc %d' % idc)
                        reader.ue()
        if (pps.weighted_pred and kind == 0) or (pps.weighted_bipred == 1 and kind == 1):
            raise BitstreamError('weighted prediction is not supported by the checker')
        if nal_ref_idc:
            if piece.idr:
                reader.read(2)
            elif reader.read(1):
                while True:
                    operation = reader.ue()
                    if operation == 0:
                        break
                    if operation > 6:
                        raise BitstreamError('memory_management_control_operation %d' % operation)
                    if operation in (1, 3):
                        reader.ue()
                    if operation in (2, 3, 6, 4):
                        reader.ue()
        if pps.entropy_coding_mode and kind != 2:
            reader.ue()
        piece.qp = pps.pic_init_qp + reader.se()
        if not 0 <= piece.qp <= 51:
            raise BitstreamError('SliceQPY %d' % piece.qp)
        if pps.deblocking_control:
            disable = reader.ue()
            if disable > 2:
                raise BitstreamError('disable_deblocking_filter_idc %d' % disable)
            if disable != 1:
                for _ in range(2):
                    if not -6 <= reader.se() <= 6:
                        raise BitstreamError('deblocking offset out of range')
        piece.header_bits = reader.position
        piece.header = reader.bit_string(0, reader.position)
        if piece.first_mb >= sps.width * sps.height:
            raise BitstreamError('first_mb_in_slice %d beyond the picture' % piece.first_mb)

        self.start_picture(piece)
        piece.parsed = not (pps.entropy_coding_mode or pps.transform_8x8_mode or piece.field)
        if piece.parsed:
            self.slice_data(reader, piece)

    def start_picture(self, piece):
        last = self.pictures[-1].slices[-1] if self.pictures else None
        piece.period = self.periods
        if piece.idr and (last is None or not last.idr or piece.first_mb == 0):
            self.periods += 1
            piece.period = self.periods
        if last is None or piece.first_mb == 0 or piece.key() != last.key() \
                or self.previous is None:
            picture = Picture(piece)
            start = self.prefix[0][0] if self.prefix else self.offset
            picture.prefix = [body for _, body in self.prefix]
            picture.pes = [header for offset, header in self.headers
                           if self.last_start < offset <= start]
            self.last_start = start
            self.pictures.append(picture)
            self.frame = Frame(piece.pps.sps)
        else:
            self.pictures[-1].slices.append(piece)
        self.prefix = []
        self.previous = piece

    def slice_data(self, reader, piece):
        frame = self.frame
        picture = self.pictures[-1]
        kind = piece.slice_type % 5
        size = frame.width * frame.height
        address = piece.first_mb
        qp = piece.qp
        more = True
        while more:
            if kind != 2:
                run = reader.ue()
                for _ in range(run):
                    if address >= size:
                        raise BitstreamError('skip run beyond the picture')
                    record = self.skip(piece, address, kind)
                    record.qp = qp
                    picture.records[address] = record
                    address += 1
                if run:
                    more = reader.more_rbsp_data()
                if not more:
                    break
            if address >= size:
                raise BitstreamError('macroblock address %d beyond the picture' % address)
            start = reader.position
            record = self.macroblock(reader, piece, address, qp)
            record.bits = reader.position - start
            qp = record.qp
            picture.records[address] = record
            address += 1
            more = reader.more_rbsp_data()
        reader.rbsp_trailing_bits()
        piece.last_mb = address

    def origin(self, address):
        return (address % self.frame.width) * 4, (address // self.frame.width) * 4

    def store(self, record, gx, gy):
        frame = self.frame
        for y in range(4):
            for x in range(4):
                index = (gy + y) * frame.columns + gx + x
                frame.mv[index] = record.mv[y * 4 + x]
                frame.ref[index] = record.ref[y * 4 + x]
                frame.intra[index] = record.intra()
        frame.records[record.address] = record

    def skip(self, piece, address, kind):
        gx, gy = self.origin(address)
        record = MbRecord(address, 'skip' if kind == 0 else 'b_skip')
        if kind == 0:
            mv = skip_prediction(self.frame, address, piece.first_mb, gx, gy)
            record.mv = [mv] * 16
            record.ref = [0] * 16
            record.skip_pred = mv
        self.store(record, gx, gy)
        self.set_totals(record, gx, gy, [0] * 16, [[0] * 4, [0] * 4])
        self.set_modes(gx, gy, None)
        return record

    def set_totals(self, record, gx, gy, luma, chroma):
        frame = self.frame
        for index in range(16):
            frame.total[(gy + index // 4) * frame.columns + gx + index % 4] = luma[index]
        cx, cy = gx // 2, gy // 2
        for component in range(2):
            for index in range(4):
                frame.chroma[component][(cy + index // 2) * frame.width * 2 + cx + index % 2] = \
                    chroma[component][index]

    def set_modes(self, gx, gy, modes):
        frame = self.frame
        for index in range(16):
            frame.modes[(gy + index // 4) * frame.columns + gx + index % 4] = \
                -1 if modes is None else modes[index]

    def macroblock(self, reader, piece, address, qp):
        frame = self.frame
        kind = piece.slice_type % 5
        gx, gy = self.origin(address)
        mb_type = reader.ue()
        offset = {0: 5, 1: 23, 2: 0}[kind]
        limit = offset + 25
        if mb_type > limit:
            raise BitstreamError('mb_type %d out of range' % mb_type)
        intra_type = mb_type - offset
        if intra_type >= 0:
            name = 'i4x4' if intra_type == 0 else ('ipcm' if intra_type == 25 else 'i16x16')
        elif kind == 0:
            name = P_KINDS[mb_type]
        elif mb_type == 0:
            name = 'b_direct'
        elif mb_type == 22:
            name = 'b_8x8'
        else:
            name = 'b_inter'
        record = MbRecord(address, name)
        record.mb_type = mb_type
        record.qp = qp

        if name == 'ipcm':
            while not reader.byte_aligned():
                if reader.read(1):
                    raise BitstreamError('pcm_alignment_zero_bit is one')
            record.pcm = [reader.read(8) for _ in range(384)]
            self.store(record, gx, gy)
            self.set_totals(record, gx, gy, [16] * 16, [[16] * 4, [16] * 4])
            self.set_modes(gx, gy, None)
            return record

        if name == 'i4x4':
            self.intra4x4(reader, record, piece, gx, gy)
            record.chroma_mode = self.chroma_mode(reader)
        elif name == 'i16x16':
            record.i16_mode = (intra_type - 1) % 4
            record.chroma_mode = self.chroma_mode(reader)
            record.cbp = ((intra_type - 1) // 4 % 3) << 4 | (15 if intra_type >= 13 else 0)
        elif name in PARTITIONS:
            self.p_partitions(reader, record, piece, gx, gy)
        elif name in ('p8x8', 'p8x8ref0'):
            self.p_sub_partitions(reader, record, piece, gx, gy)
        elif name == 'b_inter':
            self.b_partitions(reader, record, piece)
        elif name == 'b_8x8':
            self.b_sub_partitions(reader, record, piece)
        if name in ('b_direct', 'b_inter', 'b_8x8'):
            record.ref = [0] * 16
        if name != 'i4x4':
            self.set_modes(gx, gy, None)
        self.store(record, gx, gy)

        if name != 'i16x16':
            record.cbp = bits.read_cbp(reader, record.intra())
        if record.cbp or name == 'i16x16':
            delta = reader.se()
            if not -26 <= delta <= 25:
                raise BitstreamError('mb_qp_delta %d out of range' % delta)
            record.qp_delta = delta
            record.qp = (qp + delta + 52) % 52
            self.residual(reader, record, piece, gx, gy)
        else:
            self.set_totals(record, gx, gy, [0] * 16, [[0] * 4, [0] * 4])
        return record

    def chroma_mode(self, reader):
        mode = reader.ue()
        if mode > 3:
            raise BitstreamError('intra_chroma_pred_mode %d' % mode)
        return mode

    def intra4x4(self, reader, record, piece, gx, gy):
        frame = self.frame
        modes = [2] * 16
        for block in range(16):
            x, y = block_position(block)
            predicted = 2
            neighbours = []
            for nx, ny in ((gx + x - 1, gy + y), (gx + x, gy + y - 1)):
                if not frame.available(nx, ny, record.address, piece.first_mb):
                    neighbours = None
                    break
                if frame.address_of(nx, ny) == record.address:
                    neighbours.append(modes[(ny - gy) * 4 + nx - gx])
                else:
                    value = frame.modes[ny * frame.columns + nx]
                    neighbours.append(2 if value < 0 else value)
            if neighbours is not None:
                predicted = min(neighbours)
            if reader.read(1):
                mode = predicted
            else:
                remainder = reader.read(3)
                mode = remainder if remainder < predicted else remainder + 1
            modes[y * 4 + x] = mode
        record.modes = modes
        self.set_modes(gx, gy, modes)

    def read_ref(self, reader, active):
        if active <= 1:
            return 0
        value = reader.te(active - 1)
        if value >= active:
            raise BitstreamError('ref_idx %d over num_ref_idx_active %d' % (value, active))
        return value

    def read_mvd(self, reader):
        x = reader.se()
        y = reader.se()
        if not -8192 <= x <= 8191 or not -2048 <= y <= 2047:
            raise BitstreamError('mvd (%d, %d) out of range' % (x, y))
        return x, y

    def assign(self, record, decoded, x, y, w, h, mv, ref):
        if not -8192 <= mv[0] <= 8191 or not -2048 <= mv[1] <= 2047:
            raise BitstreamError('vector (%d, %d) out of range' % mv)
        for row in range(y, y + h):
            for column in range(x, x + w):
                record.mv[row * 4 + column] = mv
                record.ref[row * 4 + column] = ref
                decoded[row * 4 + column] = True

    def motion_store(self, record, gx, gy, decoded):
        frame = self.frame
        for index in range(16):
            if decoded[index]:
                position = (gy + index // 4) * frame.columns + gx + index % 4
                frame.mv[position] = record.mv[index]
                frame.ref[position] = record.ref[index]
                frame.intra[position] = False

    def p_partitions(self, reader, record, piece, gx, gy):
        shape, parts = PARTITIONS[record.kind]
        refs = [self.read_ref(reader, piece.active[0]) for _ in parts]
        mvds = [self.read_mvd(reader) for _ in parts]
        record.refs = refs
        record.mvds = mvds
        record.skip_pred = skip_prediction(self.frame, record.address, piece.first_mb, gx, gy)
        decoded = [False] * 16
        for part, (x, y, w, h) in enumerate(parts):
            prediction = mv_prediction(self.frame, record.address, piece.first_mb, gx + x,
                                       gy + y, w, h, refs[part], shape, part, decoded)
            mv = (prediction[0] + mvds[part][0], prediction[1] + mvds[part][1])
            self.assign(record, decoded, x, y, w, h, mv, refs[part])
            self.motion_store(record, gx, gy, decoded)

    def p_sub_partitions(self, reader, record, piece, gx, gy):
        sub_types = [reader.ue() for _ in range(4)]
        if max(sub_types) > 3:
            raise BitstreamError('sub_mb_type %d out of range' % max(sub_types))
        if record.kind == 'p8x8':
            refs = [self.read_ref(reader, piece.active[0]) for _ in range(4)]
        else:
            refs = [0] * 4
        record.sub_types = sub_types
        record.refs = refs
        record.skip_pred = skip_prediction(self.frame, record.address, piece.first_mb, gx, gy)
        mvds = [[self.read_mvd(reader) for _ in SUB_PARTITIONS[sub]] for sub in sub_types]
        record.mvds = mvds
        decoded = [False] * 16
        for part in range(4):
            ox, oy = (part % 2) * 2, (part // 2) * 2
            for sub, (x, y, w, h) in enumerate(SUB_PARTITIONS[sub_types[part]]):
                prediction = mv_prediction(self.frame, record.address, piece.first_mb,
                                           gx + ox + x, gy + oy + y, w, h, refs[part], '8x8',
                                           part, decoded)
                mv = (prediction[0] + mvds[part][sub][0], prediction[1] + mvds[part][sub][1])
                self.assign(record, decoded, ox + x, oy + y, w, h, mv, refs[part])
                self.motion_store(record, gx, gy, decoded)

    def b_partitions(self, reader, record, piece):
        modes = B_MODES[record.mb_type]
        refs = [[0, 0] for _ in modes]
        for lst, skip_mode in ((0, 'L1'), (1, 'L0')):
            for index, mode in enumerate(modes):
                if mode != skip_mode:
                    refs[index][lst] = self.read_ref(reader, piece.active[lst])
        mvds = []
        for skip_mode in ('L1', 'L0'):
            for mode in modes:
                if mode != skip_mode:
                    mvds.append(self.read_mvd(reader))
        record.refs = refs
        record.mvds = mvds

    def b_sub_partitions(self, reader, record, piece):
        sub_types = [reader.ue() for _ in range(4)]
        if max(sub_types) > 12:
            raise BitstreamError('sub_mb_type %d out of range' % max(sub_types))
        record.sub_types = sub_types
        for lst, skip_mode in ((0, 'L1'), (1, 'L0')):
            for sub_type in sub_types:
                if B_SUB[sub_type][0] not in ('direct', skip_mode):
                    self.read_ref(reader, piece.active[lst])
        for skip_mode in ('L1', 'L0'):
            for sub_type in sub_types:
                mode, shape = B_SUB[sub_type]
                if mode not in ('direct', skip_mode):
                    for _ in SUB_PARTITIONS[shape]:
                        record.mvds.append(self.read_mvd(reader))

    def luma_nc(self, record, first_mb, gx, gy):
        frame = self.frame
        counts = []
        for nx, ny in ((gx - 1, gy), (gx, gy - 1)):
            if frame.available(nx, ny, record.address, first_mb):
                counts.append(frame.total[ny * frame.columns + nx])
        if len(counts) == 2:
            return (counts[0] + counts[1] + 1) >> 1
        return counts[0] if counts else 0

    def chroma_nc(self, record, first_mb, component, cx, cy):
        frame = self.frame
        counts = []
        for nx, ny in ((cx - 1, cy), (cx, cy - 1)):
            if frame.available(nx * 2, ny * 2, record.address, first_mb):
                counts.append(frame.chroma[component][ny * frame.width * 2 + nx])
        if len(counts) == 2:
            return (counts[0] + counts[1] + 1) >> 1
        return counts[0] if counts else 0

    def residual(self, reader, record, piece, gx, gy):
        frame = self.frame
        luma_totals = [0] * 16
        chroma_totals = [[0] * 4, [0] * 4]
        self.set_totals(record, gx, gy, luma_totals, chroma_totals)
        i16 = record.kind == 'i16x16'
        if i16:
            block = bits.decode_residual(reader, self.luma_nc(record, piece.first_mb, gx, gy), 16)
            record.residual['dc'] = block.coeffs
        for index in range(16):
            x, y = block_position(index)
            if not record.cbp >> (index // 4) & 1:
                continue
            nc = self.luma_nc(record, piece.first_mb, gx + x, gy + y)
            block = bits.decode_residual(reader, nc, 15 if i16 else 16)
            record.residual['luma%d' % index] = block.coeffs
            luma_totals[y * 4 + x] = block.total_coeff
            frame.total[(gy + y) * frame.columns + gx + x] = block.total_coeff
        chroma = record.cbp >> 4
        if chroma:
            for component in range(2):
                block = bits.decode_residual(reader, -1, 4)
                record.residual['dc%d' % component] = block.coeffs
        if chroma == 2:
            cx, cy = gx // 2, gy // 2
            for component in range(2):
                for index in range(4):
                    x, y = index % 2, index // 2
                    nc = self.chroma_nc(record, piece.first_mb, component, cx + x, cy + y)
                    block = bits.decode_residual(reader, nc, 15)
                    record.residual['ac%d_%d' % (component, index)] = block.coeffs
                    frame.chroma[component][(cy + y) * frame.width * 2 + cx + x] = \
                        block.total_coeff


def parse_stream(packets, video_pid, strict=True):
    """packets: list of (bytes, err). Returns (VideoPid, Video).

    Errors in a NAL unit cut by a lost packet, or by the end of the stream (the packet that
    the chip holds until the next PES header), are not reported, and the picture that holds
    it is marked damaged."""
    transport = VideoPid(video_pid, strict)
    for index, (packet, err) in enumerate(packets):
        transport.feed(packet, index, err)
    transport.close()
    video = Video()
    stream = bytearray()
    cuts = []
    headers = []
    for pes in transport.pes:
        if pes['stream_id'] != 0xE0 and strict:
            transport.error('PES at packet %d: stream_id 0x%02X'
                            % (pes['packet'], pes['stream_id']))
        header = bytearray(pes['header'])
        header[4:6] = b'\x00\x00'
        headers.append((len(stream), bytes(header)))
        stream += pes['payload']
        if pes['lost']:
            cuts.append(len(stream))
    cuts.append(len(stream))
    video.parse(bytes(stream), cuts, headers)
    return transport, video


# rule checks between an input and an output stream

def colzero(vector):
    return -1 <= vector[0] <= 1 and -1 <= vector[1] <= 1


def skip_ok(vector, prediction, distance):
    return (abs(vector[0] - prediction[0]) <= distance
            and abs(vector[1] - prediction[1]) <= distance
            and colzero(vector) == colzero(prediction))


def compare(source, result, distance=4, skip_enable=True):
    """Check the output pictures against the input pictures; returns a list of findings."""
    findings = []
    position = 0
    inputs = source.pictures
    for picture in result.pictures:
        while position < len(inputs) and inputs[position].key != picture.key:
            if inputs[position].nal_ref_idc:
                findings.append('reference picture %s missing from the output'
                                % (inputs[position].key,))
            position += 1
        if position == len(inputs):
            findings.append('output picture %s has no input picture' % (picture.key,))
            continue
        findings += compare_picture(inputs[position], picture, distance, skip_enable)
        position += 1
    for picture in inputs[position:-1]:
        if picture.nal_ref_idc:
            findings.append('reference picture %s missing at the end' % (picture.key,))
    return findings


def compare_picture(source, result, distance, skip_enable):
    findings = []
    where = 'picture %s' % (source.key,)
    if result.prefix != source.prefix:
        findings.append('%s: NAL units ahead of the first slice differ' % where)
    if len(result.pes) > 1:
        findings.append('%s: %d PES headers ahead of the access unit' % (where, len(result.pes)))
    if result.pes[-1:] != source.pes[-1:]:
        findings.append('%s: PES header differs' % where)
    by_first = {piece.first_mb: piece for piece in source.slices}
    for piece in result.slices:
        original = by_first.get(piece.first_mb)
        if original is None:
            findings.append('%s: output slice at %d has no input slice' % (where, piece.first_mb))
            continue
        if piece.header != original.header:
            findings.append('%s: slice header at %d differs' % (where, piece.first_mb))
        if piece.pps.rbsp != original.pps.rbsp:
            findings.append('%s: slice at %d uses PPS %d, whose contents in the input did not '
                            'reach the output ahead of it'
                            % (where, piece.first_mb, piece.pps.pps_id))
        elif piece.pps.sps.rbsp != original.pps.sps.rbsp:
            findings.append('%s: slice at %d uses SPS %d, whose contents in the input did not '
                            'reach the output ahead of it'
                            % (where, piece.first_mb, piece.pps.sps.sps_id))
        if piece.slice_type % 5 == 1 or not original.parsed:
            if piece.body != original.body:
                findings.append('%s: passed slice at %d differs' % (where, piece.first_mb))
    if [piece.slice_type % 5 for piece in result.slices] == [1] * len(result.slices):
        return findings
    for address, record in sorted(source.records.items()):
        output = result.records.get(address)
        if output is None:
            if not source.damaged and not result.damaged:
                findings.append('%s: macroblock %d missing' % (where, address))
            continue
        for problem in compare_mb(record, output, distance, skip_enable):
            findings.append('%s mb %d: %s (in %s, out %s)' % (where, address, problem,
                                                             record.describe(),
                                                             output.describe()))
    return findings


def compare_mb(source, output, distance, skip_enable):
    problems = []
    if source.kind.startswith('b_'):
        return problems
    if source.intra():
        if (output.kind, output.modes, output.chroma_mode, output.i16_mode, output.pcm) != \
                (source.kind, source.modes, source.chroma_mode, source.i16_mode, source.pcm):
            problems.append('intra macroblock changed')
        if output.residual != source.residual:
            problems.append('intra residual changed')
        if source.kind != 'ipcm' and (source.cbp or source.kind == 'i16x16') \
                and output.qp != source.qp:
            problems.append('QP changed')
        return problems

    vector = source.mv[0]
    if output.kind == 'skip':
        prediction = output.skip_pred
        if source.kind == 'skip':
            if not skip_ok(vector, prediction, distance):
                problems.append('input skip kept outside the rule, predictor %s' % (prediction,))
        elif source.kind == 'p16x16' and source.refs == [0]:
            if not skip_enable:
                problems.append('converted with conversion disabled')
            elif not skip_ok(vector, prediction, distance):
                problems.append('converted outside the rule, predictor %s' % (prediction,))
        else:
            problems.append('non-candidate converted to P_Skip')
        return problems

    if source.kind == 'skip':
        if output.kind != 'p16x16' or output.refs != [0] or output.cbp != 0:
            problems.append('input skip not re-coded as P_L0_16x16 refIdx 0 cbp 0')
        elif output.mv[0] != vector:
            problems.append('re-coded skip vector %s, input %s' % (output.mv[0], vector))
        elif skip_ok(vector, output.skip_pred, distance):
            problems.append('input skip re-coded although the rule holds')
        return problems

    if (output.kind, output.sub_types, output.refs) != (source.kind, source.sub_types,
                                                        source.refs):
        problems.append('macroblock type or refIdx changed')
        return problems
    if output.mv != source.mv:
        problems.append('vectors changed')
    if output.has_residual():
        if output.residual != {name: levels for name, levels in source.residual.items()
                               if name in output.residual} \
                or any(any(source.residual[name]) for name in source.residual
                       if name not in output.residual):
            problems.append('kept residual changed')
        if output.qp != source.qp:
            problems.append('QP %d of kept residual, input %d' % (output.qp, source.qp))
    elif source.has_residual() and source.kind == 'p16x16' and source.refs == [0] \
            and skip_enable and skip_ok(vector, output.skip_pred, distance):
        problems.append('residual dropped and the rule holds, but not converted')
    return problems


# self-test

def random_stream(seed):
    """A random stream from the generator, with the generator's own records."""
    from model import gen

    rng = random.Random(seed)
    width = rng.randint(1, 9)
    height = rng.randint(1, 6)
    sps = gen.Sps(sps_id=rng.randint(0, 31), width_mbs=width, height_mbs=height,
                  log2_max_frame_num=rng.randint(4, 16), poc_type=rng.choice([0, 1, 2]),
                  profile_idc=rng.choice([66, 77, 100]))
    pps = gen.Pps(rng.randint(0, 255), sps, num_ref_idx_l0_default=rng.randint(1, 4),
                  num_ref_idx_l1_default=rng.randint(1, 2), pic_init_qp=rng.randint(10, 45),
                  deblocking_control=rng.random() < 0.5)
    content = gen.Content(rng, level=rng.choice([0.5, 1, 3]), big_levels=sps.profile_idc == 100,
                          field=(rng.randint(-50, 50), rng.randint(-20, 20)))
    stream = sps.nal() + pps.nal()
    expected = []
    size = width * height
    for index in range(4):
        slice_type = rng.choice([gen.SLICE_I, gen.SLICE_P, gen.SLICE_P, gen.SLICE_B]) \
            if index else gen.SLICE_I
        cuts = sorted(rng.sample(range(1, size), min(size - 1, rng.randint(0, 3))))
        bounds = [0] + cuts + [size]
        idr_pic_id = rng.randint(0, 65535)
        qp = rng.randint(0, 51)
        slices = []
        for first, last in zip(bounds, bounds[1:]):
            active = rng.randint(1, 4) if rng.random() < 0.5 else None
            refs = active or pps.num_ref_idx_l0_default
            mbs = gen.random_mbs(content, slice_type, last - first, refs_active=refs,
                                 active_b=(refs, pps.num_ref_idx_l1_default))
            slices.append(gen.SliceSpec(pps, slice_type, first, mbs, frame_num=index,
                                        idr=index == 0, idr_pic_id=idr_pic_id,
                                        nal_ref_idc=0 if slice_type == gen.SLICE_B else 2,
                                        poc_lsb=index * 2, num_ref_idx=active, qp=qp))
        nals, records = gen.encode_picture(sps, rng, slices)
        stream += b''.join(nals)
        expected.append(records)
    return stream, expected


def agree(picture, records):
    """Count macroblocks where the parse differs from what the generator wrote."""
    differences = 0
    for address, mb, state, size in records:
        record = picture.records.get(address)
        if record is None or record.kind != mb.kind:
            differences += 1
            continue
        if record.kind in ('skip', 'b_skip'):
            same = record.kind == 'b_skip' or (record.mv, record.ref) == (state.mv, state.ref)
            differences += not same
            continue
        same = record.bits == size and record.qp == state.qp
        if not record.intra() and not record.kind.startswith('b_'):
            same = same and (record.mv, record.ref) == (state.mv, state.ref)
        if record.kind == 'ipcm':
            differences += not (same and record.pcm == mb.pcm)
            continue
        if record.kind == 'i4x4':
            same = same and record.modes == state.modes
        if record.intra():
            same = same and record.chroma_mode == mb.chroma_mode
        i16 = record.kind == 'i16x16'
        if i16:
            same = same and record.i16_mode == mb.i16_mode
            same = same and record.residual.get('dc', [0] * 16) == (mb.dc or [0] * 16)
        for index in range(16):
            levels = mb.luma[index][:15] if i16 else mb.luma[index]
            same = same and record.residual.get('luma%d' % index, [0] * len(levels)) == levels
        for component in range(2):
            same = same and record.residual.get('dc%d' % component, [0] * 4) == \
                mb.chroma_dc[component]
            for index in range(4):
                same = same and record.residual.get('ac%d_%d' % (component, index),
                                                    [0] * 15) == mb.chroma_ac[component][index]
        differences += not same
    return differences


def bit_level_failures():
    failures = []
    tables = [bits.COEFF_TOKEN_0_2, bits.COEFF_TOKEN_2_4, bits.COEFF_TOKEN_4_8,
              bits.COEFF_TOKEN_8, bits.COEFF_TOKEN_CHROMA_DC]
    tables += [[row] for row in bits.TOTAL_ZEROS + bits.TOTAL_ZEROS_CHROMA_DC + bits.RUN_BEFORE]
    for number, table in enumerate(tables):
        codes = sorted(code for row in table for code in row)
        for shorter, longer in zip(codes, codes[1:]):
            if longer.startswith(shorter):
                failures.append('table %d: %s is a prefix of %s' % (number, shorter, longer))
    for value in (0, 1, 65535, 2 ** 32 - 1, 2 ** 32):
        writer = bits.BitWriter()
        writer.ue(value)
        writer.rbsp_trailing_bits()
        if BitReader(writer.to_bytes()).ue() != value:
            failures.append('ue(%d) does not read back' % value)
    prefixes = set()
    for suffix_length in range(7):
        for level in list(range(-300, 301)) + list(range(-14000, 14001, 97)):
            if level == 0:
                continue
            writer = bits.BitWriter()
            writer.write_bits(bits.level_bits(level, suffix_length))
            writer.rbsp_trailing_bits()
            value, prefix = bits.read_level(BitReader(writer.to_bytes()), suffix_length)
            prefixes.add(prefix)
            if value != level:
                failures.append('level %d, suffixLength %d reads %d'
                                % (level, suffix_length, value))
    if prefixes != set(range(18)):
        failures.append('level_prefix values covered: %s' % sorted(prefixes))
    return failures


def selftest(seeds=40):
    from model import gen

    failures = bit_level_failures()
    print('bit level: code tables, Exp-Golomb and level codes, %d failures' % len(failures))
    failed_tests = 1 if failures else 0
    compared = 0
    differences = 0
    for seed in range(seeds):
        stream, expected = random_stream(seed)
        video = Video()
        video.parse(stream)
        if video.errors or len(video.pictures) != len(expected):
            failures.append('random stream %d: %s' % (seed, video.errors[:2]))
            failed_tests += 1
            continue
        for picture, records in zip(video.pictures, expected):
            compared += len(records)
            differences += agree(picture, records)
        findings = compare(video, video)
        if findings:
            failures.append('random stream %d compared with itself: %s' % (seed, findings[:2]))
            failed_tests += 1
    if differences:
        failures.append('%d of %d macroblocks parse differently from the generator'
                        % (differences, compared))
        failed_tests += 1
    print('random streams: %d, macroblocks compared with the generator: %d, differences: %d'
          % (seeds, compared, differences))

    stream, _ = random_stream(seeds)
    video = Video()
    video.parse(stream)
    corrupted = bytearray(stream)
    last_slice = max(stream.rfind(b'\x00\x00\x01' + bytes([header]))
                     for header in (0x41, 0x01, 0x65))
    for offset in range(last_slice + 24, min(len(stream), last_slice + 48), 5):
        corrupted[offset] ^= 0x5A
    broken = Video()
    broken.parse(bytes(corrupted))
    findings = compare(video, broken)
    print('corrupted stream: %d syntax errors, %d findings, first: %s'
          % (len(broken.errors), len(findings), (broken.errors + findings)[:1]))
    if not broken.errors and not findings:
        failures.append('corrupted stream passed')
        failed_tests += 1

    rng = random.Random(seeds)
    sps = gen.Sps(sps_id=1, width_mbs=6, height_mbs=5)
    pps = gen.Pps(3, sps)
    mbs = [gen.Mb('p16x16', refs=[0], mvs=[(40, 0)]) for _ in range(30)]
    mbs[7].mvs = [(120, 0)]
    spec = gen.SliceSpec(pps, gen.SLICE_P, 0, mbs, frame_num=1)
    source = Video()
    source.parse(sps.nal() + pps.nal() + gen.encode_picture(sps, rng, [spec])[0][0])
    mbs[7] = gen.Mb('skip')
    tampered = Video()
    tampered.parse(sps.nal() + pps.nal() + gen.encode_picture(sps, rng, [spec])[0][0])
    findings = compare(source, tampered)
    print('P_Skip 80 quarter samples from its predictor: %d findings, first: %s'
          % (len(findings), findings[:1]))
    if not findings:
        failures.append('skip outside the distance passed')
        failed_tests += 1

    for failure in failures:
        print('FAIL', failure)
    print('%d passed, %d failed' % (seeds + 4 - failed_tests, failed_tests))
    return 1 if failures else 0


def passed_findings(source_packets, passed_packets, video_pid, video_enable):
    """Passed packets must be the input's other packets, unchanged and in order."""
    findings = []
    expected = []
    for data, err in source_packets:
        if len(data) != 188 or data[0] != 0x47 or err or data[1] & 0x80:
            continue
        pid = (data[1] & 0x1F) << 8 | data[2]
        if video_enable and pid == video_pid:
            continue
        expected.append(data)
    position = 0
    for index, (data, _) in enumerate(passed_packets):
        pid = (data[1] & 0x1F) << 8 | data[2] if len(data) > 2 else -1
        if video_enable and pid == video_pid:
            if data[3] >> 4 & 3 != 2 or data[4] != 183:
                findings.append('passed packet %d: video packet that is not adaptation-only'
                                % index)
            continue
        if position < len(expected) and data == expected[position]:
            position += 1
            continue
        findings.append('passed packet %d (PID 0x%04X) differs from input packet %d'
                        % (index, pid, position))
        position += 1
    if position < len(expected):
        findings.append('%d input packets were not passed' % (len(expected) - position))
    return findings


def check_case(directory):
    regs = {}
    for value in read_hex(os.path.join(directory, 'regs.hex')):
        regs[value >> 32] = value & 0xFFFFFFFF
    video_pid = regs.get(2, 0x100) & 0x1FFF
    control = regs.get(1, 3)
    distance = regs.get(3, 4) & 31
    source_packets = packets_from_beats(read_hex(os.path.join(directory, 'in.hex')))
    _, source = parse_stream(source_packets, video_pid, strict=False)
    output_packets = packets_from_beats(read_hex(os.path.join(directory, 'out_video.hex')),
                                        err_bit=16)
    passed_packets = packets_from_beats(read_hex(os.path.join(directory, 'out_pass.hex')),
                                        err_bit=16)
    findings = passed_findings(source_packets, passed_packets, video_pid, control & 1)
    transport, result = parse_stream(output_packets, video_pid)
    findings += transport.errors + result.errors
    if control & 1:
        findings += compare(source, result, distance, bool(control & 2))
    elif output_packets:
        findings.append('video packets written with video processing disabled')
    return findings, source, result


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m model.check')
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args(argv)
    if args.selftest:
        return selftest()
    status = 0
    for directory in args.cases:
        findings, source, result = check_case(directory)
        print('%s: %d of %d pictures, %d findings' % (directory, len(result.pictures),
                                                     len(source.pictures), len(findings)))
        for finding in findings[:20]:
            print('  ' + finding)
        status |= 1 if findings else 0
    return status


if __name__ == '__main__':
    sys.exit(main())
