# ============================================================================
# record.py
# Parser for the testbench record file
# ============================================================================

from dataclasses import dataclass, field


@dataclass
class RecordedHit:
    time_ps: int
    frame: object
    subframe: int
    word: int

    @property
    def link(self):
        return (self.word >> 26) & 0x3F

    @property
    def tick(self):
        return (self.word >> 22) & 0xF

    @property
    def payload(self):
        return self.word & 0x3FFFFF

    @property
    def corrected(self):
        return self.frame.timestamp + 16 * self.subframe + self.tick


@dataclass
class RecordedFrame:
    header_ps: int
    timestamp: int
    trailer_ps: int = None
    sent: int = None
    dropped: int = None
    truncated: bool = False
    hits: list = field(default_factory=list)


@dataclass
class RecordedCut:
    time_ps: int
    kind: str
    length: int
    value: int
    frame: object = None


@dataclass
class RecordedAccess:
    index: int
    start_ps: int
    write: bool
    address: int
    data: int
    read_data: int
    status: int


@dataclass
class Record:
    zero_ps: int = None
    end_ps: int = None
    accesses: list = field(default_factory=list)
    setup: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    cuts: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    messages: list = field(default_factory=list)
    tx_resets: list = field(default_factory=list)
    gaps: list = field(default_factory=list)
    unparsed: list = field(default_factory=list)


def parse(path):
    record = Record()
    frame = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            tag = fields[0]
            try:
                if tag == "ZERO":
                    record.zero_ps = int(fields[1])
                elif tag == "END":
                    record.end_ps = int(fields[1])
                elif tag == "A":
                    access = RecordedAccess(int(fields[1]), int(fields[2]), fields[3] == "1",
                                            int(fields[4], 16), int(fields[5], 16), int(fields[6], 16),
                                            int(fields[7], 16))
                    (record.accesses if access.index >= 0 else record.setup).append(access)
                elif tag == "FH":
                    if frame is not None and frame.trailer_ps is None:
                        frame.truncated = True
                    frame = RecordedFrame(int(fields[1]), int(fields[2], 16))
                    record.frames.append(frame)
                elif tag == "FT":
                    if frame is None or frame.trailer_ps is not None:
                        record.errors.append((int(fields[1]), "trailer without a frame header"))
                        continue
                    frame.trailer_ps = int(fields[1])
                    frame.sent = int(fields[2], 16)
                    frame.dropped = int(fields[3], 16)
                elif tag == "H":
                    if frame is None or frame.trailer_ps is not None:
                        record.errors.append((int(fields[1]), "hit outside a frame"))
                        continue
                    hit = RecordedHit(int(fields[1]), frame, int(fields[2], 16), int(fields[3], 16))
                    frame.hits.append(hit)
                    record.hits.append(hit)
                elif tag == "C":
                    cut = RecordedCut(int(fields[1]), fields[2], int(fields[3]), int(fields[4], 16))
                    if cut.kind not in ("header", "subheader", "hit", "trailer") or not 0 <= cut.length < 6:
                        raise ValueError(line)
                    if frame is not None and frame.trailer_ps is None:
                        cut.frame = frame
                        frame.truncated = True
                        frame = None
                    record.cuts.append(cut)
                elif tag == "E":
                    record.errors.append((int(fields[1]), " ".join(fields[2:])))
                elif tag == "M":
                    record.messages.append((int(fields[1]), " ".join(fields[2:])))
                elif tag == "TXR":
                    if fields[2] not in ("0", "1") or len(fields) != 3:
                        raise ValueError(line)
                    record.tx_resets.append((int(fields[1]), int(fields[2])))
                elif tag == "GAP":
                    if len(fields) != 3:
                        raise ValueError(line)
                    record.gaps.append((int(fields[1]), int(fields[2])))
                else:
                    record.unparsed.append((number, line.rstrip()))
            except (IndexError, ValueError):
                record.unparsed.append((number, line.rstrip()))
    if frame is not None and frame.trailer_ps is None:
        frame.truncated = True
    return record
