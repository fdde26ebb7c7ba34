import random

from model import bits
from model.bits import BitWriter

VIDEO_PID = 0x0100
AUDIO_PID = 0x0101
PMT_PID = 0x1000
NULL_PID = 0x1FFF

NAL_SLICE = 1
NAL_IDR = 5
NAL_SEI = 6
NAL_SPS = 7
NAL_PPS = 8
NAL_AUD = 9
NAL_FILLER = 12

SLICE_P = 0
SLICE_B = 1
SLICE_I = 2


def nal_unit(nal_ref_idc, nal_unit_type, rbsp, long_start=True):
    start = b'\x00\x00\x00\x01' if long_start else b'\x00\x00\x01'
    header = bytes([(nal_ref_idc << 5) | nal_unit_type])
    return start + header + bits.insert_emulation(rbsp)


# parameter sets

class Sps:
    def __init__(self, sps_id=0, width_mbs=4, height_mbs=3, profile_idc=77, level_idc=30,
                 log2_max_frame_num=4, poc_type=0, log2_max_poc_lsb=8,
                 offset_for_non_ref_pic=0, offset_for_top_to_bottom_field=0,
                 offset_for_ref_frame=(2,), delta_pic_order_always_zero=False,
                 max_num_ref_frames=3, frame_mbs_only=True, direct_8x8_inference=True,
                 crop=None, scaling_lists=None):
        self.sps_id = sps_id
        self.width_mbs = width_mbs
        self.height_mbs = height_mbs
        self.profile_idc = profile_idc
        self.level_idc = level_idc
        self.log2_max_frame_num = log2_max_frame_num
        self.poc_type = poc_type
        self.log2_max_poc_lsb = log2_max_poc_lsb
        self.offset_for_non_ref_pic = offset_for_non_ref_pic
        self.offset_for_top_to_bottom_field = offset_for_top_to_bottom_field
        self.offset_for_ref_frame = offset_for_ref_frame
        self.delta_pic_order_always_zero = delta_pic_order_always_zero
        self.max_num_ref_frames = max_num_ref_frames
        self.frame_mbs_only = frame_mbs_only
        self.direct_8x8_inference = direct_8x8_inference
        self.crop = crop
        self.scaling_lists = scaling_lists

    def rbsp(self):
        writer = BitWriter()
        writer.write(self.profile_idc, 8)
        constraints = 0x40 if self.profile_idc == 77 else 0
        writer.write(constraints, 8)
        writer.write(self.level_idc, 8)
        writer.ue(self.sps_id)
        if self.profile_idc in (100, 110, 122, 244, 44, 83, 86, 118, 128):
            writer.ue(1)
            writer.ue(0)
            writer.ue(0)
            writer.flag(0)
            writer.flag(self.scaling_lists is not None)
            if self.scaling_lists is not None:
                for index, deltas in enumerate(self.scaling_lists):
                    writer.flag(deltas is not None)
                    if deltas is not None:
                        write_scaling_list(writer, deltas, 16 if index < 6 else 64)
        writer.ue(self.log2_max_frame_num - 4)
        writer.ue(self.poc_type)
        if self.poc_type == 0:
            writer.ue(self.log2_max_poc_lsb - 4)
        elif self.poc_type == 1:
            writer.flag(self.delta_pic_order_always_zero)
            writer.se(self.offset_for_non_ref_pic)
            writer.se(self.offset_for_top_to_bottom_field)
            writer.ue(len(self.offset_for_ref_frame))
            for offset in self.offset_for_ref_frame:
                writer.se(offset)
        writer.ue(self.max_num_ref_frames)
        writer.flag(0)
        writer.ue(self.width_mbs - 1)
        map_units = self.height_mbs if self.frame_mbs_only else self.height_mbs // 2
        writer.ue(map_units - 1)
        writer.flag(self.frame_mbs_only)
        if not self.frame_mbs_only:
            writer.flag(0)
        writer.flag(self.direct_8x8_inference)
        writer.flag(self.crop is not None)
        if self.crop is not None:
            for value in self.crop:
                writer.ue(value)
        writer.flag(0)
        writer.rbsp_trailing_bits()
        return writer.to_bytes()

    def nal(self):
        return nal_unit(3, NAL_SPS, self.rbsp())


def write_scaling_list(writer, deltas, size):
    """delta_scale values of one scaling_list(); a list may end early where nextScale is 0."""
    last = 8
    following = 8
    written = 0
    for position in range(size):
        if following:
            if written == len(deltas):
                raise ValueError('scaling list needs more than %d deltas' % len(deltas))
            writer.se(deltas[written])
            following = (last + deltas[written] + 256) % 256
            written += 1
        last = following or last
    if written != len(deltas):
        raise ValueError('scaling list ends after %d of %d deltas' % (written, len(deltas)))


class Pps:
    def __init__(self, pps_id, sps, num_ref_idx_l0_default=1, num_ref_idx_l1_default=1,
                 pic_init_qp=28, chroma_qp_index_offset=0, deblocking_control=True,
                 bottom_field_pic_order=False, redundant_pic_cnt_present=False,
                 entropy_coding_mode=0, transform_8x8_mode=None, weighted_pred=False):
        self.pps_id = pps_id
        self.sps = sps
        self.num_ref_idx_l0_default = num_ref_idx_l0_default
        self.num_ref_idx_l1_default = num_ref_idx_l1_default
        self.pic_init_qp = pic_init_qp
        self.chroma_qp_index_offset = chroma_qp_index_offset
        self.deblocking_control = deblocking_control
        self.bottom_field_pic_order = bottom_field_pic_order
        self.redundant_pic_cnt_present = redundant_pic_cnt_present
        self.entropy_coding_mode = entropy_coding_mode
        self.transform_8x8_mode = transform_8x8_mode
        self.weighted_pred = weighted_pred

    def rbsp(self):
        writer = BitWriter()
        writer.ue(self.pps_id)
        writer.ue(self.sps.sps_id)
        writer.flag(self.entropy_coding_mode)
        writer.flag(self.bottom_field_pic_order)
        writer.ue(0)
        writer.ue(self.num_ref_idx_l0_default - 1)
        writer.ue(self.num_ref_idx_l1_default - 1)
        writer.flag(self.weighted_pred)
        writer.write(0, 2)
        writer.se(self.pic_init_qp - 26)
        writer.se(0)
        writer.se(self.chroma_qp_index_offset)
        writer.flag(self.deblocking_control)
        writer.flag(0)
        writer.flag(self.redundant_pic_cnt_present)
        if self.transform_8x8_mode is not None:
            writer.flag(self.transform_8x8_mode)
            writer.flag(0)
            writer.se(self.chroma_qp_index_offset)
        writer.rbsp_trailing_bits()
        return writer.to_bytes()

    def nal(self):
        return nal_unit(3, NAL_PPS, self.rbsp())


def aud_nal(primary_pic_type):
    writer = BitWriter()
    writer.write(primary_pic_type, 3)
    writer.rbsp_trailing_bits()
    return nal_unit(0, NAL_AUD, writer.to_bytes())


def sei_nal(messages):
    body = bytearray()
    for payload_type, payload in messages:
        for value in (payload_type, len(payload)):
            while value >= 255:
                body.append(255)
                value -= 255
            body.append(value)
        body += payload
    body.append(0x80)
    return nal_unit(0, NAL_SEI, bytes(body))


def user_data_sei(rng, size):
    uuid = bytes(rng.randrange(256) for _ in range(16))
    data = bytearray(rng.randrange(256) for _ in range(size - 16))
    # a few zero pairs so that emulation prevention is exercised
    for position in range(40, len(data) - 3, 997):
        data[position:position + 3] = b'\x00\x00\x01'
    return 5, uuid + bytes(data)


def recovery_point_sei(frame_count):
    writer = BitWriter()
    writer.ue(frame_count)
    writer.flag(1)
    writer.flag(0)
    writer.write(0, 2)
    if not writer.byte_aligned():
        writer.write(1, 1)
        writer.align(0)
    return 6, writer.to_bytes()


def filler_nal(size):
    return nal_unit(0, NAL_FILLER, b'\xff' * size + b'\x80')


# macroblock description

P_TYPES = {'p16x16': 0, 'p16x8': 1, 'p8x16': 2, 'p8x8': 3, 'p8x8ref0': 4}
P_SHAPES = {'p16x16': [(0, 0, 4, 4)], 'p16x8': [(0, 0, 4, 2), (0, 2, 4, 2)],
            'p8x16': [(0, 0, 2, 4), (2, 0, 2, 4)]}
SUB_SHAPES = {0: [(0, 0, 2, 2)], 1: [(0, 0, 2, 1), (0, 1, 2, 1)],
              2: [(0, 0, 1, 2), (1, 0, 1, 2)],
              3: [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)]}
SUB_ORIGIN = [(0, 0), (2, 0), (0, 2), (2, 2)]

B_TYPES = {
    1: ('16x16', ['L0']), 2: ('16x16', ['L1']), 3: ('16x16', ['Bi']),
    4: ('16x8', ['L0', 'L0']), 5: ('8x16', ['L0', 'L0']),
    6: ('16x8', ['L1', 'L1']), 7: ('8x16', ['L1', 'L1']),
    8: ('16x8', ['L0', 'L1']), 9: ('8x16', ['L0', 'L1']),
    10: ('16x8', ['L1', 'L0']), 11: ('8x16', ['L1', 'L0']),
    12: ('16x8', ['L0', 'Bi']), 13: ('8x16', ['L0', 'Bi']),
    14: ('16x8', ['L1', 'Bi']), 15: ('8x16', ['L1', 'Bi']),
    16: ('16x8', ['Bi', 'L0']), 17: ('8x16', ['Bi', 'L0']),
    18: ('16x8', ['Bi', 'L1']), 19: ('8x16', ['Bi', 'L1']),
    20: ('16x8', ['Bi', 'Bi']), 21: ('8x16', ['Bi', 'Bi']),
}
B_SUB_TYPES = {0: ('direct', 0), 1: ('L0', 0), 2: ('L1', 0), 3: ('Bi', 0),
               4: ('L0', 1), 5: ('L0', 2), 6: ('L1', 1), 7: ('L1', 2),
               8: ('Bi', 1), 9: ('Bi', 2), 10: ('L0', 3), 11: ('L1', 3), 12: ('Bi', 3)}

LUMA_BLOCK_XY = [((index // 4 % 2) * 2 + index % 2, (index // 8) * 2 + index % 4 // 2)
                 for index in range(16)]


class Near:
    """A vector given relative to a predictor: 'mvp' of the partition or 'skip'."""

    def __init__(self, dx=0, dy=0, base='mvp'):
        self.dx = dx
        self.dy = dy
        self.base = base


class Mb:
    def __init__(self, kind, refs=None, mvs=None, sub_types=None, cbp=None, qp_delta=0,
                 luma=None, dc=None, chroma_dc=None, chroma_ac=None, i16_mode=2,
                 chroma_mode=0, modes=None, pcm=None, b_type=None, mvds=None,
                 corrupt=False):
        self.kind = kind
        self.refs = refs
        self.mvs = mvs
        self.sub_types = sub_types
        self.cbp = cbp
        self.qp_delta = qp_delta
        self.luma = luma or [[0] * 16 for _ in range(16)]
        self.dc = dc
        self.chroma_dc = chroma_dc or [[0] * 4, [0] * 4]
        self.chroma_ac = chroma_ac or [[[0] * 15 for _ in range(4)] for _ in range(2)]
        self.i16_mode = i16_mode
        self.chroma_mode = chroma_mode
        self.modes = modes
        self.pcm = pcm
        self.b_type = b_type
        self.mvds = mvds
        self.corrupt = corrupt

    def intra(self):
        return self.kind in ('i4x4', 'i16x16', 'ipcm')

    def coded_block_pattern(self):
        if self.cbp is not None:
            return self.cbp
        luma = 0
        for block8 in range(4):
            if any(any(self.luma[block8 * 4 + index]) for index in range(4)):
                luma |= 1 << block8
        if self.kind == 'i16x16' and luma:
            luma = 15
        if any(any(block) for blocks in self.chroma_ac for block in blocks):
            chroma = 2
        elif any(any(block) for block in self.chroma_dc):
            chroma = 1
        else:
            chroma = 0
        return chroma << 4 | luma


class MbState:
    def __init__(self, address, first_mb, kind):
        self.address = address
        self.first_mb = first_mb
        self.kind = kind
        self.intra = kind in ('i4x4', 'i16x16', 'ipcm')
        self.mv = [(0, 0)] * 16
        self.ref = [-1] * 16
        self.total = [0] * 16
        self.chroma_total = [[0] * 4, [0] * 4]
        self.modes = None
        self.qp = 0


class PictureState:
    def __init__(self, width_mbs, height_mbs):
        self.width = width_mbs
        self.height = height_mbs
        self.mbs = [None] * (width_mbs * height_mbs)

    def neighbour_mb(self, address, first_mb, dx, dy):
        x = address % self.width + dx
        y = address // self.width + dy
        if x < 0 or x >= self.width or y < 0:
            return None
        neighbour = y * self.width + x
        if neighbour < first_mb or neighbour >= address:
            return None
        return self.mbs[neighbour]

    def locate(self, current, x4, y4, decoded=None):
        """4x4 neighbour location (x4, y4) relative to the current macroblock, in 4x4 units."""
        if 0 <= x4 < 4 and 0 <= y4 < 4:
            if decoded is not None and not decoded[y4 * 4 + x4]:
                return None, 0
            return current, y4 * 4 + x4
        if y4 > 3 or (x4 > 3 and y4 >= 0):
            return None, 0
        dx = -1 if x4 < 0 else (1 if x4 > 3 else 0)
        dy = -1 if y4 < 0 else 0
        state = self.neighbour_mb(current.address, current.first_mb, dx, dy)
        if state is None:
            return None, 0
        return state, (y4 % 4) * 4 + x4 % 4


# prediction and nC, ITU-T H.264 sections 8.4.1.1, 8.4.1.3 and 9.2.1

def motion_of(state, index):
    if state is None:
        return False, (0, 0), -1
    if state.intra:
        return True, (0, 0), -1
    return True, state.mv[index], state.ref[index]


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def predict_mv(picture, current, x4, y4, w4, h4, ref, shape, part, decoded):
    avail_a, mv_a, ref_a = motion_of(*picture.locate(current, x4 - 1, y4, decoded))
    avail_b, mv_b, ref_b = motion_of(*picture.locate(current, x4, y4 - 1, decoded))
    avail_c, mv_c, ref_c = motion_of(*picture.locate(current, x4 + w4, y4 - 1, decoded))
    if not avail_c:
        avail_c, mv_c, ref_c = motion_of(*picture.locate(current, x4 - 1, y4 - 1, decoded))
    if shape == '16x8':
        if part == 0 and ref_b == ref:
            return mv_b
        if part == 1 and ref_a == ref:
            return mv_a
    if shape == '8x16':
        if part == 0 and ref_a == ref:
            return mv_a
        if part == 1 and ref_c == ref:
            return mv_c
    if not avail_b and not avail_c and avail_a:
        mv_b, ref_b, mv_c, ref_c = mv_a, ref_a, mv_a, ref_a
    matches = [mv for mv, r in ((mv_a, ref_a), (mv_b, ref_b), (mv_c, ref_c)) if r == ref]
    if len(matches) == 1:
        return matches[0]
    return (median(mv_a[0], mv_b[0], mv_c[0]), median(mv_a[1], mv_b[1], mv_c[1]))


def skip_mv(picture, current):
    decoded = [False] * 16
    avail_a, mv_a, ref_a = motion_of(*picture.locate(current, -1, 0, decoded))
    avail_b, mv_b, ref_b = motion_of(*picture.locate(current, 0, -1, decoded))
    if not avail_a or not avail_b:
        return (0, 0)
    if ref_a == 0 and mv_a == (0, 0):
        return (0, 0)
    if ref_b == 0 and mv_b == (0, 0):
        return (0, 0)
    return predict_mv(picture, current, 0, 0, 4, 4, 0, '16x16', 0, decoded)


def total_of(state, index, chroma=None):
    if state.kind == 'ipcm':
        return 16
    if chroma is None:
        return state.total[index]
    return state.chroma_total[chroma][index]


def luma_nc(picture, current, x4, y4):
    left, left_index = picture.locate(current, x4 - 1, y4)
    top, top_index = picture.locate(current, x4, y4 - 1)
    return combine_nc(left and total_of(left, left_index), left is not None,
                      top and total_of(top, top_index), top is not None)


def chroma_nc(picture, current, component, x2, y2):
    if x2 > 0:
        left, left_index = current, y2 * 2 + x2 - 1
    else:
        left = picture.neighbour_mb(current.address, current.first_mb, -1, 0)
        left_index = y2 * 2 + 1
    if y2 > 0:
        top, top_index = current, x2
    else:
        top = picture.neighbour_mb(current.address, current.first_mb, 0, -1)
        top_index = 2 + x2
    return combine_nc(left and total_of(left, left_index, component), left is not None,
                      top and total_of(top, top_index, component), top is not None)


def combine_nc(count_a, avail_a, count_b, avail_b):
    if avail_a and avail_b:
        return (count_a + count_b + 1) >> 1
    if avail_a:
        return count_a
    if avail_b:
        return count_b
    return 0


def intra_pred_mode(picture, current, x4, y4):
    results = []
    for dx, dy in ((-1, 0), (0, -1)):
        state, index = picture.locate(current, x4 + dx, y4 + dy)
        if state is None:
            return 2
        if state.modes is None:
            results.append(2)
        else:
            results.append(state.modes[index])
    return min(results)


def intra_sample_availability(picture, current, x4, y4):
    left = picture.locate(current, x4 - 1, y4)[0] is not None
    top = picture.locate(current, x4, y4 - 1)[0] is not None
    corner = picture.locate(current, x4 - 1, y4 - 1)[0] is not None
    return left, top, corner


def allowed_intra4x4(left, top, corner):
    modes = [2]
    if top:
        modes += [0, 3, 7]
    if left:
        modes += [1, 8]
    if left and top and corner:
        modes += [4, 5, 6]
    return sorted(modes)


def allowed_intra16x16(left, top, corner):
    modes = [2]
    if top:
        modes.append(0)
    if left:
        modes.append(1)
    if left and top and corner:
        modes.append(3)
    return sorted(modes)


def allowed_chroma(left, top, corner):
    modes = [0]
    if left:
        modes.append(1)
    if top:
        modes.append(2)
    if left and top and corner:
        modes.append(3)
    return sorted(modes)


# slice encoder

class SliceSpec:
    def __init__(self, pps, slice_type, first_mb, mbs, frame_num=0, nal_ref_idc=2,
                 idr=False, idr_pic_id=0, poc_lsb=0, delta_poc=(0, 0), num_ref_idx=None,
                 num_ref_idx_l1=None, qp=None, disable_deblocking=0, type_offset=5,
                 long_start=True, redundant_pic_cnt=0, direct_spatial=1,
                 corrupt_header=False, list_changes=None, weights=None, marking=None,
                 long_term=False, qp_code=None):
        self.pps = pps
        self.slice_type = slice_type
        self.first_mb = first_mb
        self.mbs = mbs
        self.frame_num = frame_num
        self.nal_ref_idc = nal_ref_idc
        self.idr = idr
        self.idr_pic_id = idr_pic_id
        self.poc_lsb = poc_lsb
        self.delta_poc = delta_poc
        self.num_ref_idx = num_ref_idx
        self.num_ref_idx_l1 = num_ref_idx_l1
        self.qp = pps.pic_init_qp if qp is None else qp
        self.disable_deblocking = disable_deblocking
        self.type_offset = type_offset
        self.long_start = long_start
        self.redundant_pic_cnt = redundant_pic_cnt
        self.direct_spatial = direct_spatial
        self.corrupt_header = corrupt_header
        self.list_changes = list_changes
        self.weights = weights
        self.marking = marking
        self.long_term = long_term
        self.qp_code = qp_code

    def active_l0(self):
        return self.num_ref_idx or self.pps.num_ref_idx_l0_default

    def active_l1(self):
        return self.num_ref_idx_l1 or self.pps.num_ref_idx_l1_default


class SliceEncoder:
    """Writes slices of one picture and keeps the neighbour state between them."""

    def __init__(self, sps):
        self.sps = sps
        self.picture = PictureState(sps.width_mbs, sps.height_mbs)
        self.records = []

    def header(self, writer, spec):
        sps = self.sps
        pps = spec.pps
        writer.ue(spec.first_mb)
        writer.ue(spec.slice_type + spec.type_offset)
        writer.ue(pps.pps_id)
        writer.write(spec.frame_num, sps.log2_max_frame_num)
        if spec.idr:
            writer.ue(spec.idr_pic_id)
        if sps.poc_type == 0:
            writer.write(spec.poc_lsb, sps.log2_max_poc_lsb)
            if pps.bottom_field_pic_order:
                writer.se(spec.delta_poc[1])
        elif sps.poc_type == 1 and not sps.delta_pic_order_always_zero:
            writer.se(spec.delta_poc[0])
            if pps.bottom_field_pic_order:
                writer.se(spec.delta_poc[1])
        if pps.redundant_pic_cnt_present:
            writer.ue(spec.redundant_pic_cnt)
        if spec.slice_type == SLICE_B:
            writer.flag(spec.direct_spatial)
        if spec.slice_type in (SLICE_P, SLICE_B):
            override = spec.num_ref_idx is not None or spec.num_ref_idx_l1 is not None
            writer.flag(override)
            if override:
                writer.ue(spec.active_l0() - 1)
                if spec.slice_type == SLICE_B:
                    writer.ue(spec.active_l1() - 1)
            self.list_modification(writer, spec.list_changes)
            if spec.slice_type == SLICE_B:
                writer.flag(0)
        if spec.slice_type == SLICE_P and pps.weighted_pred:
            self.weight_table(writer, spec)
        if spec.nal_ref_idc:
            if spec.idr:
                writer.flag(0)
                writer.flag(spec.long_term)
            else:
                self.marking(writer, spec.marking)
        if spec.qp_code is not None:
            writer.write_bits(spec.qp_code)
        else:
            writer.se(spec.qp - pps.pic_init_qp)
        if pps.deblocking_control:
            writer.ue(spec.disable_deblocking)
            if spec.disable_deblocking != 1:
                writer.se(0)
                writer.se(0)

    def list_modification(self, writer, changes):
        writer.flag(changes is not None)
        if changes is not None:
            for idc, value in changes:
                writer.ue(idc)
                writer.ue(value)
            writer.ue(3)

    def weight_table(self, writer, spec):
        """weights: (luma_log2_weight_denom, chroma_log2_weight_denom, entries), one entry of
        (luma (weight, offset) or None, chroma ((weight, offset), (weight, offset)) or None)
        for each active reference index."""
        luma_denom, chroma_denom, entries = spec.weights
        if len(entries) != spec.active_l0():
            raise ValueError('pred_weight_table needs %d entries' % spec.active_l0())
        writer.ue(luma_denom)
        writer.ue(chroma_denom)
        for luma, chroma in entries:
            writer.flag(luma is not None)
            if luma is not None:
                writer.se(luma[0])
                writer.se(luma[1])
            writer.flag(chroma is not None)
            if chroma is not None:
                for weight, offset in chroma:
                    writer.se(weight)
                    writer.se(offset)

    def marking(self, writer, operations):
        """operations: memory_management_control_operation followed by its arguments."""
        writer.flag(operations is not None)
        if operations is not None:
            for operation in operations:
                for value in operation:
                    writer.ue(value)
            writer.ue(0)

    def encode(self, spec):
        writer = BitWriter()
        self.header(writer, spec)
        if spec.corrupt_header:
            writer.write_bits('0' * 40 + '1')
        qp = spec.qp
        skip_run = 0
        address = spec.first_mb
        for mb in spec.mbs:
            if address >= len(self.picture.mbs):
                raise ValueError('macroblock address %d beyond the picture' % address)
            skipped = mb.kind in ('skip', 'b_skip')
            if skipped and spec.slice_type == SLICE_I:
                raise ValueError('skip in an I slice')
            if skipped:
                skip_run += 1
                state = self.skip_state(spec, address, mb.kind)
                state.qp = qp
                self.records.append((address, mb, state, 0))
                address += 1
                continue
            if spec.slice_type != SLICE_I:
                writer.ue(skip_run)
                skip_run = 0
            start = len(writer)
            # a bit string in place of the macroblock ends the slice on that error
            if isinstance(mb.corrupt, str):
                writer.write_bits(mb.corrupt)
                address += 1
                break
            if mb.corrupt:
                writer.ue(60)
                writer.write_bits('1011001110001111')
                address += 1
                break
            qp, state = self.macroblock(writer, spec, address, mb, qp)
            self.records.append((address, mb, state, len(writer) - start))
            address += 1
        if skip_run:
            writer.ue(skip_run)
        writer.rbsp_trailing_bits()
        nal_type = NAL_IDR if spec.idr else NAL_SLICE
        return nal_unit(spec.nal_ref_idc, nal_type, writer.to_bytes(), spec.long_start)

    def skip_state(self, spec, address, kind):
        state = MbState(address, spec.first_mb, kind)
        self.picture.mbs[address] = state
        if kind == 'skip':
            mv = skip_mv(self.picture, state)
            state.mv = [mv] * 16
            state.ref = [0] * 16
        return state

    def resolve(self, spec, mv, prediction, state):
        if isinstance(mv, Near):
            base = prediction if mv.base == 'mvp' else skip_mv(self.picture, state)
            return (base[0] + mv.dx, base[1] + mv.dy)
        return mv

    def macroblock(self, writer, spec, address, mb, qp):
        picture = self.picture
        kind = mb.kind
        state = MbState(address, spec.first_mb, kind)
        picture.mbs[address] = state

        intra_offset = {SLICE_P: 5, SLICE_B: 23, SLICE_I: 0}[spec.slice_type]
        cbp = mb.coded_block_pattern()
        if kind == 'ipcm':
            writer.ue(intra_offset + 25)
            writer.align(0)
            samples = mb.pcm or [128] * 384
            for sample in samples:
                writer.write(sample, 8)
            state.qp = qp
            return qp, state
        if kind == 'i4x4':
            writer.ue(intra_offset)
        elif kind == 'i16x16':
            luma_flag = 1 if cbp & 15 else 0
            writer.ue(intra_offset + 1 + mb.i16_mode + 4 * (cbp >> 4) + 12 * luma_flag)
        elif kind in P_TYPES:
            writer.ue(P_TYPES[kind])
        elif kind == 'b_direct':
            writer.ue(0)
        elif kind == 'b_inter':
            writer.ue(mb.b_type)
        elif kind == 'b_8x8':
            writer.ue(22)
        else:
            raise ValueError('unknown macroblock kind %s' % kind)

        if kind == 'i4x4':
            self.intra4x4_modes(writer, state, mb)
            writer.ue(mb.chroma_mode)
        elif kind == 'i16x16':
            writer.ue(mb.chroma_mode)
        elif kind in ('p16x16', 'p16x8', 'p8x16'):
            self.p_partitions(writer, spec, state, mb)
        elif kind in ('p8x8', 'p8x8ref0'):
            self.p_sub_partitions(writer, spec, state, mb)
        elif kind == 'b_inter':
            self.b_partitions(writer, spec, mb)
        elif kind == 'b_8x8':
            self.b_sub_partitions(writer, spec, mb)
        if kind in ('b_direct', 'b_inter', 'b_8x8'):
            state.ref = [0] * 16

        if kind != 'i16x16':
            writer.write_bits(bits.cbp_code(cbp, mb.intra()))
        if cbp or kind == 'i16x16':
            writer.se(mb.qp_delta)
            qp = (qp + mb.qp_delta + 52) % 52
            self.residual(writer, state, mb, cbp)
        state.qp = qp
        return qp, state

    def intra4x4_modes(self, writer, state, mb):
        state.modes = [2] * 16
        for block in range(16):
            x4, y4 = LUMA_BLOCK_XY[block]
            predicted = intra_pred_mode(self.picture, state, x4, y4)
            mode = mb.modes[block] if mb.modes else predicted
            if mode == predicted:
                writer.flag(1)
            else:
                writer.flag(0)
                writer.write(mode if mode < predicted else mode - 1, 3)
            state.modes[y4 * 4 + x4] = mode

    def p_partitions(self, writer, spec, state, mb):
        shape = mb.kind[1:]
        parts = P_SHAPES[mb.kind]
        active = spec.active_l0()
        refs = mb.refs or [0] * len(parts)
        if active > 1:
            for ref in refs:
                writer.te(ref, active - 1)
        decoded = [False] * 16
        mvds = []
        for part, (x4, y4, w4, h4) in enumerate(parts):
            prediction = predict_mv(self.picture, state, x4, y4, w4, h4, refs[part],
                                    shape, part, decoded)
            mv = self.resolve(spec, mb.mvs[part], prediction, state)
            mvds.append((mv[0] - prediction[0], mv[1] - prediction[1]))
            self.fill(state, decoded, x4, y4, w4, h4, mv, refs[part])
        for mvd in mvds:
            writer.se(mvd[0])
            writer.se(mvd[1])

    def p_sub_partitions(self, writer, spec, state, mb):
        active = spec.active_l0()
        refs = mb.refs or [0] * 4
        if mb.kind == 'p8x8ref0':
            refs = [0] * 4
        for sub_type in mb.sub_types:
            writer.ue(sub_type)
        if active > 1 and mb.kind == 'p8x8':
            for ref in refs:
                writer.te(ref, active - 1)
        decoded = [False] * 16
        for part in range(4):
            ox, oy = SUB_ORIGIN[part]
            for sub, (x4, y4, w4, h4) in enumerate(SUB_SHAPES[mb.sub_types[part]]):
                prediction = predict_mv(self.picture, state, ox + x4, oy + y4, w4, h4,
                                        refs[part], '8x8', part, decoded)
                mv = self.resolve(spec, mb.mvs[part][sub], prediction, state)
                writer.se(mv[0] - prediction[0])
                writer.se(mv[1] - prediction[1])
                self.fill(state, decoded, ox + x4, oy + y4, w4, h4, mv, refs[part])

    def fill(self, state, decoded, x4, y4, w4, h4, mv, ref):
        for y in range(y4, y4 + h4):
            for x in range(x4, x4 + w4):
                state.mv[y * 4 + x] = mv
                state.ref[y * 4 + x] = ref
                decoded[y * 4 + x] = True

    def b_partitions(self, writer, spec, mb):
        shape, modes = B_TYPES[mb.b_type]
        refs = mb.refs or [(0, 0)] * len(modes)
        if spec.active_l0() > 1:
            for mode, ref in zip(modes, refs):
                if mode != 'L1':
                    writer.te(ref[0], spec.active_l0() - 1)
        if spec.active_l1() > 1:
            for mode, ref in zip(modes, refs):
                if mode != 'L0':
                    writer.te(ref[1], spec.active_l1() - 1)
        for index, mode in enumerate(modes):
            if mode != 'L1':
                writer.se(mb.mvds[index][0][0])
                writer.se(mb.mvds[index][0][1])
        for index, mode in enumerate(modes):
            if mode != 'L0':
                writer.se(mb.mvds[index][1][0])
                writer.se(mb.mvds[index][1][1])

    def b_sub_partitions(self, writer, spec, mb):
        for sub_type in mb.sub_types:
            writer.ue(sub_type)
        refs = mb.refs or [(0, 0)] * 4
        for lst, active in ((0, spec.active_l0()), (1, spec.active_l1())):
            if active > 1:
                for part in range(4):
                    mode = B_SUB_TYPES[mb.sub_types[part]][0]
                    if mode not in ('direct', 'L1' if lst == 0 else 'L0'):
                        writer.te(refs[part][lst], active - 1)
        for lst in (0, 1):
            for part in range(4):
                mode, sub_shape = B_SUB_TYPES[mb.sub_types[part]]
                if mode in ('direct', 'L1' if lst == 0 else 'L0'):
                    continue
                for sub in range(len(SUB_SHAPES[sub_shape])):
                    mvd = mb.mvds[part][sub][lst]
                    writer.se(mvd[0])
                    writer.se(mvd[1])

    def residual(self, writer, state, mb, cbp):
        picture = self.picture
        if mb.kind == 'i16x16':
            nc = luma_nc(picture, state, 0, 0)
            writer.write_bits(bits.encode_residual(mb.dc or [0] * 16, nc).bits())
        for block in range(16):
            x4, y4 = LUMA_BLOCK_XY[block]
            coeffs = mb.luma[block]
            if mb.kind == 'i16x16':
                coeffs = coeffs[:15]
            if not cbp & (1 << (block // 4)):
                if any(coeffs):
                    raise ValueError('coefficients in an uncoded 8x8 block')
                continue
            nc = luma_nc(picture, state, x4, y4)
            block_code = bits.encode_residual(coeffs, nc)
            writer.write_bits(block_code.bits())
            state.total[y4 * 4 + x4] = block_code.total_coeff
        chroma = cbp >> 4
        if chroma:
            for component in range(2):
                writer.write_bits(bits.encode_residual(mb.chroma_dc[component], -1).bits())
        if chroma == 2:
            for component in range(2):
                for block in range(4):
                    nc = chroma_nc(picture, state, component, block % 2, block // 2)
                    block_code = bits.encode_residual(mb.chroma_ac[component][block], nc)
                    writer.write_bits(block_code.bits())
                    state.chroma_total[component][block] = block_code.total_coeff
        elif any(any(block) for blocks in mb.chroma_ac for block in blocks):
            raise ValueError('chroma AC coefficients without chroma cbp 2')


# random content

class Content:
    """Random macroblock content with a smooth vector field."""

    def __init__(self, rng, level=1.0, big_levels=False, field=(0, 0)):
        self.rng = rng
        self.level = level
        self.big_levels = big_levels
        self.field = field

    def value(self):
        rng = self.rng
        roll = rng.random()
        if roll < 0.6:
            magnitude = 1
        elif roll < 0.85:
            magnitude = rng.randint(2, 3)
        elif roll < 0.97:
            magnitude = rng.randint(4, 12)
        elif roll < 0.995 or not self.big_levels:
            magnitude = rng.randint(13, 60)
        else:
            magnitude = rng.randint(1000, 4000)
        return magnitude if rng.random() < 0.5 else -magnitude

    def block(self, size, density):
        coeffs = [0] * size
        if self.rng.random() > density:
            return coeffs
        count = min(size, max(1, int(self.rng.expovariate(1.0 / (2.5 * self.level)))))
        for position in range(count):
            limit = min(size - 1, int(position * 1.6 + 2))
            coeffs[self.rng.randint(0, limit)] = self.value()
        return coeffs

    def residual(self, mb, luma_density=0.5, chroma_density=0.3, i16=False):
        rng = self.rng
        for block8 in range(4):
            if rng.random() < luma_density:
                for index in range(4):
                    mb.luma[block8 * 4 + index] = self.block(15 if i16 else 16, 0.7)
        if i16:
            mb.dc = self.block(16, 0.9)
        if rng.random() < chroma_density:
            mb.chroma_dc = [self.block(4, 0.8), self.block(4, 0.6)]
            if rng.random() < 0.5:
                mb.chroma_ac = [[self.block(15, 0.4) for _ in range(4)] for _ in range(2)]
        if rng.random() < 0.4:
            mb.qp_delta = rng.randint(-3, 3)
        return mb

    def vector(self, spread=6):
        return (self.field[0] + self.rng.randint(-spread, spread),
                self.field[1] + self.rng.randint(-spread, spread))

    def p_mb(self, kind, refs_active=1, skip_near=0.0):
        rng = self.rng
        ref = lambda: rng.randrange(refs_active) if rng.random() < 0.5 else 0
        if kind == 'p16x16':
            refs = [ref()]
            if refs[0] == 0 and rng.random() < skip_near:
                mvs = [Near(rng.randint(-3, 3), rng.randint(-3, 3), 'skip')]
            else:
                mvs = [self.vector()]
            mb = Mb(kind, refs=refs, mvs=mvs)
        elif kind in ('p16x8', 'p8x16'):
            mb = Mb(kind, refs=[ref(), ref()], mvs=[self.vector(), self.vector()])
        elif kind in ('p8x8', 'p8x8ref0'):
            sub_types = [rng.randrange(4) for _ in range(4)]
            mvs = [[self.vector(3) for _ in SUB_SHAPES[sub]] for sub in sub_types]
            refs = [ref() for _ in range(4)]
            mb = Mb(kind, refs=refs, mvs=mvs, sub_types=sub_types)
        elif kind == 'i4x4':
            mb = Mb(kind, modes='random', chroma_mode='random')
        elif kind == 'i16x16':
            mb = Mb(kind, i16_mode='random', chroma_mode='random')
            return self.residual(mb, luma_density=0.3, i16=True)
        elif kind == 'ipcm':
            return Mb(kind, pcm=[rng.randint(1, 255) for _ in range(384)])
        else:
            return Mb(kind)
        return self.residual(mb)

    def b_mb(self, kind, active=(1, 1)):
        rng = self.rng
        small = lambda: (rng.randint(-4, 4), rng.randint(-4, 4))
        if kind == 'b_inter':
            b_type = rng.randint(1, 21)
            parts = len(B_TYPES[b_type][1])
            refs = [(rng.randrange(active[0]), rng.randrange(active[1])) for _ in range(parts)]
            mb = Mb(kind, b_type=b_type, refs=refs,
                    mvds=[(small(), small()) for _ in range(parts)])
        elif kind == 'b_8x8':
            sub_types = [rng.randint(0, 12) for _ in range(4)]
            refs = [(rng.randrange(active[0]), rng.randrange(active[1])) for _ in range(4)]
            mvds = [[(small(), small()) for _ in SUB_SHAPES[B_SUB_TYPES[sub][1]]]
                    for sub in sub_types]
            mb = Mb(kind, sub_types=sub_types, refs=refs, mvds=mvds)
        elif kind in ('i4x4', 'i16x16'):
            return self.p_mb(kind)
        else:
            mb = Mb(kind)
        if kind == 'b_skip':
            return mb
        return self.residual(mb, luma_density=0.3, chroma_density=0.2)


def pick(rng, weights):
    total = sum(weights.values())
    roll = rng.random() * total
    for key, weight in weights.items():
        roll -= weight
        if roll < 0:
            return key
    return key


P_MIX = {'skip': 18, 'p16x16': 30, 'p16x8': 8, 'p8x16': 8, 'p8x8': 6, 'p8x8ref0': 2,
         'i4x4': 3, 'i16x16': 3, 'ipcm': 0.3}
I_MIX = {'i4x4': 5, 'i16x16': 4, 'ipcm': 0.2}
B_MIX = {'b_skip': 30, 'b_direct': 15, 'b_inter': 25, 'b_8x8': 6, 'i4x4': 1, 'i16x16': 1}


def random_mbs(content, slice_type, count, mix=None, refs_active=1, skip_near=0.3,
               active_b=(1, 1)):
    rng = content.rng
    mbs = []
    for _ in range(count):
        if slice_type == SLICE_I:
            kind = pick(rng, mix or I_MIX)
            mbs.append(content.p_mb(kind))
        elif slice_type == SLICE_P:
            kind = pick(rng, mix or P_MIX)
            mbs.append(content.p_mb(kind, refs_active, skip_near))
        else:
            kind = pick(rng, mix or B_MIX)
            mbs.append(content.b_mb(kind, active_b))
    return mbs


class PictureWriter(SliceEncoder):
    """SliceEncoder that draws random intra modes that are valid for their neighbours."""

    def __init__(self, sps, rng):
        super().__init__(sps)
        self.rng = rng

    def intra4x4_modes(self, writer, state, mb):
        if mb.modes == 'random':
            state.modes = [2] * 16
            chosen = [0] * 16
            for block in range(16):
                x4, y4 = LUMA_BLOCK_XY[block]
                predicted = intra_pred_mode(self.picture, state, x4, y4)
                allowed = allowed_intra4x4(*intra_sample_availability(self.picture, state,
                                                                      x4, y4))
                if predicted in allowed and self.rng.random() < 0.5:
                    mode = predicted
                else:
                    mode = self.rng.choice(allowed)
                chosen[block] = mode
                state.modes[y4 * 4 + x4] = mode
            mb.modes = chosen
            state.modes = None
        return super().intra4x4_modes(writer, state, mb)

    def macroblock(self, writer, spec, address, mb, qp):
        if mb.kind in ('i16x16', 'i4x4') and 'random' in (mb.i16_mode, mb.chroma_mode):
            probe = MbState(address, spec.first_mb, mb.kind)
            availability = intra_sample_availability(self.picture, probe, 0, 0)
            if mb.i16_mode == 'random':
                mb.i16_mode = self.rng.choice(allowed_intra16x16(*availability))
            if mb.chroma_mode == 'random':
                mb.chroma_mode = self.rng.choice(allowed_chroma(*availability))
        return super().macroblock(writer, spec, address, mb, qp)


# access units

class AccessUnit:
    def __init__(self, nals, pts=None, dts=None, reference=True, label=''):
        self.nals = nals
        self.pts = pts
        self.dts = dts
        self.reference = reference
        self.label = label

    def data(self):
        return b''.join(self.nals)


def encode_picture(sps, rng, slices):
    writer = PictureWriter(sps, rng)
    nals = [writer.encode(spec) for spec in slices]
    return nals, writer.records


# transport stream

def crc32_mpeg(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else crc << 1
            crc &= 0xFFFFFFFF
    return crc


def timestamp(prefix, value):
    value &= (1 << 33) - 1
    return bytes([
        prefix << 4 | ((value >> 30) & 7) << 1 | 1,
        (value >> 22) & 0xFF,
        ((value >> 15) & 0x7F) << 1 | 1,
        (value >> 7) & 0xFF,
        (value & 0x7F) << 1 | 1,
    ])


def pes_header(stream_id, payload_size, pts=None, dts=None, length_field=True):
    flags = 0
    fields = b''
    if pts is not None and dts is not None:
        flags = 0xC0
        fields = timestamp(3, pts) + timestamp(1, dts)
    elif pts is not None:
        flags = 0x80
        fields = timestamp(2, pts)
    header = bytes([0x84, flags, len(fields)]) + fields
    length = len(header) + payload_size if length_field else 0
    if length > 0xFFFF:
        raise ValueError('PES packet too long for PES_packet_length')
    return b'\x00\x00\x01' + bytes([stream_id]) + length.to_bytes(2, 'big') + header


class Packet:
    def __init__(self, data, err=False, label=''):
        self.data = data
        self.err = err
        self.label = label

    def pid(self):
        return (self.data[1] & 0x1F) << 8 | self.data[2]


class Mux:
    def __init__(self, rng, video_pid=VIDEO_PID, audio_pid=AUDIO_PID, pmt_pid=PMT_PID,
                 pcr_pid=None, mux_rate=4_000_000):
        self.rng = rng
        self.video_pid = video_pid
        self.audio_pid = audio_pid
        self.pmt_pid = pmt_pid
        self.pcr_pid = video_pid if pcr_pid is None else pcr_pid
        self.mux_rate = mux_rate
        self.counters = {}
        self.packets = []

    def counter(self, pid):
        value = self.counters.get(pid, 0)
        self.counters[pid] = (value + 1) & 15
        return value

    def pcr(self):
        position = len(self.packets) * 188 * 8
        ticks = 27_000_000 * position // self.mux_rate + 27_000_000
        return ticks // 300, ticks % 300

    def packet(self, pid, payload, unit_start=False, adaptation=None, label='',
               priority=False):
        header = bytearray([0x47, (unit_start << 6) | (priority << 5) | (pid >> 8), pid & 0xFF, 0])
        control = (2 if adaptation is not None else 0) | (1 if payload else 0)
        counter = self.counter(pid) if payload else self.counters.get(pid, 0) - 1 & 15
        header[3] = control << 4 | counter
        body = bytes(header) + (adaptation or b'') + payload
        if len(body) != 188:
            raise ValueError('packet of %d bytes' % len(body))
        self.packets.append(Packet(body, label=label))
        return self.packets[-1]

    def adaptation(self, payload_size, pcr=False, random_access=False):
        flags = (0x40 if random_access else 0) | (0x10 if pcr else 0)
        fields = b''
        if pcr:
            base, extension = self.pcr()
            value = base << 15 | 0x3F << 9 | extension
            fields = value.to_bytes(6, 'big')
        minimum = 2 + len(fields) if (pcr or random_access) else 0
        room = 184 - payload_size
        if room < minimum:
            raise ValueError('no room for the adaptation field')
        if room == 0:
            return None
        if room == 1:
            return b'\x00'
        stuffing = room - 2 - len(fields)
        return bytes([room - 1, flags]) + fields + b'\xff' * stuffing

    def section(self, pid, table):
        crc = crc32_mpeg(table)
        data = b'\x00' + table + crc.to_bytes(4, 'big')
        self.packet(pid, data + b'\xff' * (184 - len(data)), unit_start=True, label='psi')

    def psi(self):
        pat = bytearray([0x00, 0xB0, 0, 0x00, 0x01, 0xC1, 0x00, 0x00,
                         0x00, 0x01, 0xE0 | self.pmt_pid >> 8, self.pmt_pid & 0xFF])
        pat[2] = len(pat) - 3 + 4
        self.section(0, bytes(pat))
        streams = bytes([0x1B, 0xE0 | self.video_pid >> 8, self.video_pid & 0xFF, 0xF0, 0x00,
                         0x0F, 0xE0 | self.audio_pid >> 8, self.audio_pid & 0xFF, 0xF0, 0x00])
        pmt = bytearray([0x02, 0xB0, 0, 0x00, 0x01, 0xC1, 0x00, 0x00,
                         0xE0 | self.pcr_pid >> 8, self.pcr_pid & 0xFF, 0xF0, 0x00]) + streams
        pmt[2] = len(pmt) - 3 + 4
        self.section(self.pmt_pid, bytes(pmt))

    def null(self, count=1):
        for _ in range(count):
            self.packets.append(Packet(bytes([0x47, 0x1F, 0xFF, 0x10]) + b'\xff' * 184,
                                       label='null'))

    def audio(self, pts, size=None):
        size = size or self.rng.randint(150, 400)
        payload = bytes(self.rng.randrange(256) for _ in range(size))
        self.pes(self.audio_pid, 0xC0, payload, pts=pts, label='audio')

    def pes(self, pid, stream_id, payload, pts=None, dts=None, length_field=True,
            pcr_every=0, random_access=False, label='video', filler=None):
        data = pes_header(stream_id, len(payload), pts, dts, length_field) + payload
        first = True
        position = 0
        count = 0
        while position < len(data) or first:
            pcr = pid == self.pcr_pid and pcr_every and count % pcr_every == 0
            overhead = (8 if pcr else 0) or (2 if random_access and first else 0)
            size = min(184 - overhead, len(data) - position)
            adaptation = self.adaptation(size, pcr=pcr, random_access=random_access and first)
            self.packet(pid, data[position:position + size], unit_start=first,
                        adaptation=adaptation, label=label)
            position += size
            first = False
            count += 1
            if filler is not None and position < len(data):
                filler()

    def adaptation_only(self, pid, pcr=True):
        adaptation = self.adaptation(0, pcr=pcr)
        self.packet(pid, b'', adaptation=adaptation, label='pcr')


def video_pes(mux, au, length_field=False, pcr_every=0, random_access=False, filler=None):
    mux.pes(mux.video_pid, 0xE0, au.data(), pts=au.pts, dts=au.dts, length_field=length_field,
            pcr_every=pcr_every, random_access=random_access, label='video', filler=filler)


def beats(packets):
    """in.hex beats: (err, sync, data) for every byte of every packet."""
    out = []
    for packet in packets:
        for index, byte in enumerate(packet.data):
            out.append((int(packet.err), int(index == 0), byte))
    return out
