from collections import deque
from dataclasses import dataclass, field

# SIZES
ENTRIES = 8
SLOTS = 4
TAGS = 240
FREE_DEPTH = 224
CKPTS = 32
ARCH_REGS = 16
CF, OF, SZAP = 0, 1, 2
FLAG_NAMES = ("cf", "of", "szap")
BUFFER_DEPTH = 4
LOAD_PORTS = 2
RETIRE_PORTS = 4
RELEASE_PORTS = 4

# PIPELINE LATENCIES
ISSUE_LATENCY = 6          # group taken in cycle 0, issue_valid in cycle 6
DEPENDENT_GAP = 1          # fast producer leaves in t, consumer in t + 1
LOAD_TO_ISSUE = 4          # tag on load_tag in L, consumer leaves in L + 4
RECOVERY_DROP_CYCLES = 2   # groups taken in R and R + 1 are dropped
RECOVERY_READY_LOW = 2     # uop_ready low in R + 2
RECOVERY_CUT = 2           # no younger uop leaves from R + 2 on

# AXI4-LITE
OKAY, SLVERR, DECERR = 0, 2, 3
REG_ID = 0x000
REG_STATUS = 0x004
REG_QLIMIT = 0x010
REG_BIST_CTRL = 0x020
REG_BIST_STATUS = 0x024
REG_COUNTER_CLEAR = 0x030
REG_ISSUED = 0x040
REG_STALLS = 0x050
REG_RECOVERIES = 0x054
ID_VALUE = 0x49535100 | ENTRIES


def mask(width):
    return (1 << width) - 1


@dataclass
class Uop:
    dst_reg: int = 0
    dst_en: bool = False
    flag_wr: int = 0
    src1_reg: int = 0
    src1_en: bool = False
    src2_reg: int = 0
    src2_en: bool = False
    flag_rd: int = 0
    branch: bool = False
    fast: bool = True
    ctrl: int = 0
    imm: int = 0

    @property
    def writes_tag(self):
        return self.dst_en or self.flag_wr != 0

    @property
    def broadcasts(self):
        # A flag writer is treated as fast even when fast is clear.
        return self.fast or self.flag_wr != 0

    def encode(self):
        word = self.dst_reg & 0xF
        word |= int(self.dst_en) << 4
        word |= (self.flag_wr & 7) << 5
        word |= (self.src1_reg & 0xF) << 8
        word |= int(self.src1_en) << 12
        word |= (self.src2_reg & 0xF) << 13
        word |= int(self.src2_en) << 17
        word |= (self.flag_rd & 7) << 18
        word |= int(self.branch) << 21
        word |= int(self.fast) << 22
        word |= (self.ctrl & mask(20)) << 23
        word |= (self.imm & mask(32)) << 43
        return word

    @classmethod
    def decode(cls, word):
        return cls(dst_reg=word & 0xF, dst_en=bool(word >> 4 & 1), flag_wr=word >> 5 & 7,
                   src1_reg=word >> 8 & 0xF, src1_en=bool(word >> 12 & 1),
                   src2_reg=word >> 13 & 0xF, src2_en=bool(word >> 17 & 1),
                   flag_rd=word >> 18 & 7, branch=bool(word >> 21 & 1), fast=bool(word >> 22 & 1),
                   ctrl=word >> 23 & mask(20), imm=word >> 43 & mask(32))


@dataclass
class Issue:
    dst_tag: int = 0
    dst_en: bool = False
    flag_wr: int = 0
    branch: bool = False
    ckpt: int = 0
    src1_tag: int = 0
    src2_tag: int = 0
    cf_tag: int = 0
    of_tag: int = 0
    szap_tag: int = 0
    ctrl: int = 0
    imm: int = 0

    def encode(self):
        word = self.dst_tag & 0xFF
        word |= int(self.dst_en) << 8
        word |= (self.flag_wr & 7) << 9
        word |= int(self.branch) << 12
        word |= (self.ckpt & 0x1F) << 13
        word |= (self.src1_tag & 0xFF) << 18
        word |= (self.src2_tag & 0xFF) << 26
        word |= (self.cf_tag & 0xFF) << 34
        word |= (self.of_tag & 0xFF) << 42
        word |= (self.szap_tag & 0xFF) << 50
        word |= (self.ctrl & mask(20)) << 58
        word |= (self.imm & mask(32)) << 78
        return word

    @classmethod
    def decode(cls, word):
        return cls(dst_tag=word & 0xFF, dst_en=bool(word >> 8 & 1), flag_wr=word >> 9 & 7,
                   branch=bool(word >> 12 & 1), ckpt=word >> 13 & 0x1F,
                   src1_tag=word >> 18 & 0xFF, src2_tag=word >> 26 & 0xFF,
                   cf_tag=word >> 34 & 0xFF, of_tag=word >> 42 & 0xFF, szap_tag=word >> 50 & 0xFF,
                   ctrl=word >> 58 & mask(20), imm=word >> 78 & mask(32))


@dataclass
class Renamed:
    """One uop after rename: its issue word and what the testbench needs to judge it."""
    uid: int
    slot: int
    uop: Uop
    issue: Issue
    producers: list            # per source (src1, src2, cf, of, szap): producing uid or None
    youngest_ckpt: int         # youngest checkpoint taken before the uop, or None
    popped: int = None         # free-list position popped, or None
    freed: list = field(default_factory=list)   # tags that return to the free list at commit


class FreeList:
    """FIFO of tags. The tag at a pop position depends only on the order of pushes."""

    def __init__(self):
        self.head = 0           # pops so far, restored by a recovery
        self.pushes = []        # every tag pushed since reset, in order

    @property
    def tail(self):
        return FREE_DEPTH + len(self.pushes)

    @property
    def count(self):
        return self.tail - self.head

    def tag_at(self, position):
        if position < FREE_DEPTH:
            return 16 + position
        index = position - FREE_DEPTH
        if index >= len(self.pushes):
            raise RuntimeError("free list empty at position %d" % position)
        return self.pushes[index]

    def pop(self):
        tag = self.tag_at(self.head)
        self.head += 1
        return tag

    def push(self, tag):
        if self.count >= FREE_DEPTH:
            raise RuntimeError("free list overflow pushing tag %d" % tag)
        self.pushes.append(tag)

    def contents(self):
        return [self.tag_at(p) for p in range(self.head, self.tail)]


class Checkpoints:
    """Ring of 32 checkpoint numbers, taken in order and freed in order."""

    def __init__(self):
        self.next = 0
        self.live = deque()          # checkpoint numbers, oldest first
        self.released = set()
        self.snapshots = {}

    @property
    def free(self):
        return CKPTS - len(self.live)

    def is_live(self, number):
        return number in self.live

    def take(self, snapshot):
        if len(self.live) >= CKPTS:
            raise RuntimeError("no free checkpoint")
        number = self.next
        self.live.append(number)
        self.snapshots[number] = snapshot
        self.next = (number + 1) % CKPTS
        return number

    def release(self, number):
        """Returns the checkpoints freed, oldest first; a number that is not live is ignored."""
        if number not in self.live:
            return []
        self.released.add(number)
        freed = []
        while self.live and self.live[0] in self.released:
            oldest = self.live.popleft()
            self.released.discard(oldest)
            freed.append(oldest)
        return freed

    def recover(self, number):
        """Frees the checkpoint and every younger one; returns its snapshot, or None when not live."""
        if number not in self.live:
            return None
        while self.live and self.live[-1] != number:
            self.released.discard(self.live.pop())
        self.live.pop()
        self.released.discard(number)
        self.next = number
        return self.snapshots[number]


class Rename:
    """Rename, free list, checkpoints and the committed map, in program order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.map = list(range(ARCH_REGS)) + [0, 0, 0]
        self.producer = {}                 # tag -> uid of its current writer
        self.producer_broadcasts = {}      # uid -> writer broadcasts its tag
        self.free_list = FreeList()
        self.checkpoints = Checkpoints()
        self.youngest = None               # youngest checkpoint taken so far
        self.committed = list(range(ARCH_REGS)) + [0, 0, 0]
        self.references = {}
        for tag in self.committed:
            self.references[tag] = self.references.get(tag, 0) + 1

    # RENAME
    def source_tags(self, uop):
        tags = [self.map[uop.src1_reg] if uop.src1_en else None,
                self.map[uop.src2_reg] if uop.src2_en else None]
        for group in range(3):
            tags.append(self.map[ARCH_REGS + group] if uop.flag_rd >> group & 1 else None)
        return tags

    def rename(self, uid, slot, uop):
        sources = self.source_tags(uop)
        producers = [None if tag is None else self.producer.get(tag) for tag in sources]
        tags = [0 if tag is None else tag for tag in sources]
        youngest = self.youngest
        dst_tag = 0
        popped = None
        if uop.writes_tag:
            popped = self.free_list.head
            dst_tag = self.free_list.pop()
            self.producer[dst_tag] = uid
            self.producer_broadcasts[uid] = uop.broadcasts
            if uop.dst_en:
                self.map[uop.dst_reg] = dst_tag
            for group in range(3):
                if uop.flag_wr >> group & 1:
                    self.map[ARCH_REGS + group] = dst_tag
        ckpt = 0
        if uop.branch:
            ckpt = self.checkpoints.take((list(self.map), self.free_list.head, self.youngest))
            self.youngest = ckpt
        issue = Issue(dst_tag=dst_tag, dst_en=uop.dst_en, flag_wr=uop.flag_wr, branch=uop.branch,
                      ckpt=ckpt, src1_tag=tags[0], src2_tag=tags[1], cf_tag=tags[2], of_tag=tags[3],
                      szap_tag=tags[4], ctrl=uop.ctrl, imm=uop.imm)
        return Renamed(uid=uid, slot=slot, uop=uop, issue=issue, producers=producers,
                       youngest_ckpt=youngest, popped=popped)

    def rename_group(self, uids, uops):
        """uops is four entries, None for an empty slot."""
        return [None if uop is None else self.rename(uid, slot, uop)
                for slot, (uid, uop) in enumerate(zip(uids, uops))]

    # RECOVERY AND RELEASE
    def recover(self, ckpt):
        snapshot = self.checkpoints.recover(ckpt)
        if snapshot is None:
            return False
        self.map = list(snapshot[0])
        self.free_list.head = snapshot[1]
        self.youngest = self.checkpoints.live[-1] if self.checkpoints.live else None
        return True

    def release(self, ckpt):
        return self.checkpoints.release(ckpt)

    # COMMIT
    def commit(self, renamed):
        """Applies a committed writer to the committed map; returns the tags it frees, in order."""
        uop = renamed.uop
        if not uop.writes_tag:
            return []
        tag = renamed.issue.dst_tag
        fields = ([uop.dst_reg] if uop.dst_en else []) + [ARCH_REGS + g for g in range(3) if uop.flag_wr >> g & 1]
        freed = []
        for index in fields:
            old = self.committed[index]
            self.committed[index] = tag
            self.references[tag] = self.references.get(tag, 0) + 1
            self.references[old] -= 1
            if self.references[old] == 0:
                del self.references[old]
                freed.append(old)
        return freed

    def retire(self, tags):
        for tag in tags:
            if tag in self.references:
                raise RuntimeError("retired tag %d is still mapped" % tag)
            if tag in self.free_list.contents():
                raise RuntimeError("retired tag %d is already free" % tag)
            self.free_list.push(tag)


class Registers:
    """AXI4-Lite register file; responses and read data at the register level."""

    def __init__(self):
        self.core_in_reset = False
        self.core_idle = True
        self.bist_busy = False
        self.reset_axi()
        self.reset_core()

    def reset_axi(self):
        self.qlimit = [ENTRIES] * SLOTS
        self.hold = False

    def reset_core(self):
        self.issued = [0] * SLOTS
        self.stalls = 0
        self.recoveries = 0
        self.bist_status = 0

    @staticmethod
    def merge(old, data, strobe):
        for byte in range(4):
            if strobe >> byte & 1:
                old = (old & ~(0xFF << 8 * byte)) | (data & (0xFF << 8 * byte))
        return old & mask(32)

    def write(self, address, data, strobe=0xF):
        if address in (REG_ID, REG_STATUS, REG_BIST_STATUS) or REG_ISSUED <= address <= REG_RECOVERIES and address % 4 == 0:
            return SLVERR
        if REG_QLIMIT <= address < REG_QLIMIT + 16 and address % 4 == 0:
            queue = (address - REG_QLIMIT) // 4
            value = self.merge(self.qlimit[queue], data, strobe) & 0x1F
            if not 1 <= value <= ENTRIES:
                return SLVERR
            self.qlimit[queue] = value
            return OKAY
        if address == REG_BIST_CTRL:
            value = self.merge(int(self.hold), data, strobe)
            if value & 2:
                if not (self.hold and self.core_idle and not self.core_in_reset):
                    return SLVERR
                self.hold = bool(value & 1)
                self.bist_busy = True
                return OKAY
            self.hold = bool(value & 1)
            return OKAY
        if address == REG_COUNTER_CLEAR:
            if self.core_in_reset:
                return SLVERR
            if data & strobe & 1:
                self.issued = [0] * SLOTS
                self.stalls = 0
                self.recoveries = 0
            return OKAY
        return DECERR

    def read(self, address):
        if address == REG_ID:
            return OKAY, ID_VALUE
        if address == REG_STATUS:
            if self.core_in_reset:
                return OKAY, 1
            return OKAY, int(self.core_idle) << 1 | int(self.bist_busy) << 2
        if REG_QLIMIT <= address < REG_QLIMIT + 16 and address % 4 == 0:
            return OKAY, self.qlimit[(address - REG_QLIMIT) // 4]
        if address == REG_BIST_CTRL:
            return OKAY, int(self.hold)
        if address == REG_COUNTER_CLEAR:
            return SLVERR, 0
        core = {REG_BIST_STATUS: self.bist_status, REG_STALLS: self.stalls, REG_RECOVERIES: self.recoveries}
        for queue in range(SLOTS):
            core[REG_ISSUED + 4 * queue] = self.issued[queue]
        if address in core:
            if self.core_in_reset:
                return SLVERR, 0
            return OKAY, core[address] & mask(32)
        return DECERR, 0


def queue_credit_ok(held, limit):
    """Rename may give a uop to a queue while it holds fewer than QLIMIT + 4."""
    return held < limit + BUFFER_DEPTH


def xbus_step(state, in_data, in_ctrl):
    """One cycle of the crossing bus; state is (valid, data, ctrl) shown in the next cycle."""
    valid, data, ctrl = state
    if in_ctrl & 1:
        return (1, in_data, in_ctrl)
    return (0, data, ctrl & ~1)
