PACKET_SIZE = 188
PAYLOAD_SIZE = 184

TAG_ES = 0
TAG_PES = 1
TAG_BREAK = 2
TAG_COMMIT = 3


def ts_input(beats, counters):
    """Frame input beats into packets: (data, err, complete)."""
    packets = []
    current = None
    err = 0
    for beat_err, sync, byte in beats:
        if sync:
            cut = current is not None
            if cut:
                counters['sync_errors'] += 1
                packets.append((bytes(current), err, False))
                current = None
            if byte == 0x47:
                current = bytearray([byte])
                err = 1 if beat_err else 0
            elif not cut:
                counters['sync_errors'] += 1
            continue
        if current is None:
            continue
        current.append(byte)
        if len(current) == PACKET_SIZE:
            packets.append((bytes(current), err, True))
            current = None
    return packets


class VideoState:
    def __init__(self):
        self.counter = None
        self.pes = 'idle'
        self.header = bytearray()
        self.header_size = 0

    def copy(self):
        other = VideoState()
        other.counter = self.counter
        other.pes = self.pes
        other.header = bytearray(self.header)
        other.header_size = self.header_size
        return other

    def lose(self):
        self.counter = None
        self.pes = 'idle'
        self.header = bytearray()
        self.header_size = 0


class Demux:
    def __init__(self, video_pid, video_enable, counters):
        self.selection = (video_pid, video_enable)
        self.selection_data = False
        self.counters = counters
        self.state = VideoState()
        self.records = []
        self.passed = []

    def send_break(self, marked=False):
        pid = self.selection[0]
        self.records.append((TAG_BREAK, 1 if marked else 0, pid))
        self.records.append((TAG_COMMIT, 1, pid))

    def packet(self, data, err, complete, video_pid, video_enable, overflow=False):
        if (video_pid, video_enable) != self.selection:
            # a selection left with video that has committed records marks its
            # break, where the rebuilt data ahead of it is completed
            marked = self.selection[1] and self.selection_data
            self.selection = (video_pid, video_enable)
            self.selection_data = False
            self.state.lose()
            self.send_break(marked)

        if len(data) < 3:
            return
        pid = (data[1] & 0x1F) << 8 | data[2]
        video = video_enable and pid == video_pid

        if not complete:
            if video:
                state = self.state.copy()
                records, _, _ = self.video_packet(data, err, state)
                self.records += [record + (pid,) for record in records]
                self.records.append((TAG_COMMIT, 0, pid))
                self.state.lose()
                self.send_break()
            return

        self.counters['input_packets'] += 1
        bad = err or data[1] & 0x80
        if not video:
            if bad:
                self.counters['continuity_errors'] += 1
                return
            self.passed.append((bytes(data), False))
            self.counters['passed_packets'] += 1
            return

        state = self.state.copy()
        records, outcome, pcr = self.video_packet(data, err, state)
        self.state = state
        if outcome == 'accepted':
            self.counters['video_packets_in'] += 1
        elif outcome in ('error', 'continuity'):
            self.counters['continuity_errors'] += 1
        if overflow:
            # The input FIFO had no room: the packet's records are written and taken
            # back, and a break follows. The demultiplexer itself goes on as if the
            # packet had been stored.
            if outcome != 'accepted' or not records:
                raise ValueError('only an accepted video packet with records can overflow '
                                 'the input FIFO')
            self.records += [record + (pid,) for record in records]
            self.records.append((TAG_COMMIT, 0, pid))
            self.send_break()
            self.counters['overflows'] += 1
            self.selection_data = True
        elif records:
            self.records += [record + (pid,) for record in records]
            self.records.append((TAG_COMMIT, 1, pid))
            self.selection_data = True
        if pcr is not None:
            self.passed.append((pcr_packet(video_pid, pcr), True))

    def video_packet(self, data, err, state):
        """Records of one video packet, as far as its bytes go; returns (records, outcome, pcr)."""
        records = []
        size = len(data)

        def lost(outcome):
            state.lose()
            return [(TAG_BREAK, 0)], outcome, None

        if err or data[1] & 0x80:
            return lost('error')
        if size < 4:
            return records, 'partial', None
        scrambling = data[3] >> 6
        control = data[3] >> 4 & 3
        counter = data[3] & 15
        if scrambling:
            return lost('error')
        if control == 0:
            return records, 'ignored', None

        payload_start = 4
        discontinuity = False
        field = None
        if control & 2:
            if size < 5:
                return records, 'partial', None
            length = data[4]
            if length > (183 if control == 2 else 182):
                return lost('error')
            if length:
                if size < 6:
                    return records, 'partial', None
                discontinuity = bool(data[5] & 0x80)
            payload_start = 5 + length
            field = data[4:payload_start]

        if control & 1:
            if state.counter is not None and not discontinuity:
                if counter == state.counter:
                    return records, 'duplicate', None
                if counter != (state.counter + 1) & 15:
                    return lost('continuity')
            state.counter = counter

        pcr = None
        if field is not None and len(field) >= 8 and field[1] & 0x10:
            pcr = bytes(field)

        if control & 1:
            if data[1] & 0x40:
                if state.pes == 'header':
                    records.append((TAG_BREAK, 0))
                state.pes = 'header'
                state.header = bytearray()
                state.header_size = 0
            for byte in data[payload_start:]:
                if state.pes == 'idle':
                    break
                if state.pes == 'payload':
                    records.append((TAG_ES, byte))
                    continue
                state.header.append(byte)
                count = len(state.header)
                bad = (count <= 2 and byte != 0) or (count == 3 and byte != 1) \
                    or (count == 4 and byte & 0xF0 != 0xE0)
                if bad:
                    records.append((TAG_BREAK, 0))
                    state.lose()
                    break
                records.append((TAG_PES, byte))
                if count == 9:
                    state.header_size = 9 + byte
                if count >= 9 and count == state.header_size:
                    state.pes = 'payload'
        return records, 'accepted', pcr


def pcr_packet(pid, field):
    packet = bytearray([0xFF] * PACKET_SIZE)
    packet[0] = 0x47
    packet[1] = pid >> 8 & 0x1F
    packet[2] = pid & 0xFF
    packet[3] = 0x20
    packet[4] = 183
    packet[5:4 + len(field)] = field[1:]
    return bytes(packet)


class Packetizer:
    def __init__(self, video_pid, counters):
        self.pid = video_pid
        self.counters = counters
        self.counter = 15
        self.in_header = False
        self.header_index = 0
        self.open = None
        self.unit_start = False
        self.packets = []

    def byte(self, tag, value, pid=None):
        if tag == TAG_PES:
            if not self.in_header:
                if self.open is not None:
                    self.close()
                if pid is not None:
                    self.pid = pid
                self.in_header = True
                self.header_index = 0
                self.start(True)
            elif self.open is None:
                self.start(False)
            if self.header_index in (4, 5):
                value = 0
            self.header_index += 1
        else:
            self.in_header = False
            if self.open is None:
                self.start(False)
        self.open.append(value)
        if len(self.open) == PAYLOAD_SIZE:
            self.close()

    def flush(self):
        if self.open:
            self.close()

    def start(self, unit_start):
        self.open = bytearray()
        self.unit_start = unit_start

    def close(self):
        payload = self.open
        self.counter = (self.counter + 1) & 15
        header = bytes([0x47, (0x40 if self.unit_start else 0) | (self.pid >> 8 & 0x1F),
                        self.pid & 0xFF, 0x10 | self.counter])
        stuffing = PAYLOAD_SIZE - len(payload)
        if stuffing:
            header = bytes([header[0], header[1], header[2], 0x30 | self.counter])
            if stuffing == 1:
                field = bytes([0])
            else:
                field = bytes([stuffing - 1, 0x00]) + bytes([0xFF] * (stuffing - 2))
            header += field
        self.packets.append(header + bytes(payload))
        self.counters['video_packets_out'] += 1
        self.open = None
