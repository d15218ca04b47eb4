"""Piombino-REN reference model"""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field
from typing import Iterable, Optional, Sequence

SLICES = 8
SLOTS = 6
SOURCES = 3
ISSUE_LANES = 16
COMMIT_LANES = 8
ARCH_REGS = 32
ARCH_PER_SLICE = 4
CHECKPOINTS = 64
NO_REG = 0x1FF
NRE = 7
DEFAULT_REGS_PER_SLICE = 44
WORD_MASK = 0xFFFFFFFF

DEC_SLOT_BITS = 27
DEC_PAYLOAD_BITS = SLOTS * DEC_SLOT_BITS
DEC_PARITY_BITS = 22
DSP_SLOT_BITS = 47
TAG_BITS = 10

# register port addresses
CONTROL = 0
CKPT_LIMIT = 1
STATUS = 2
RELEASES = 3
PARITY_ERRORS = 4
RENAMED = 5
MISPREDICTS = 6
FLUSHES = 7


class ProtocolError(Exception):
    """Stimulus that breaks a rule of the interface."""


class Stall(Exception):
    """The unit holds the group back in this cycle."""


class InvariantError(Exception):
    """Model state that breaks a rule of the specification."""


def register(slice_index: int, index: int) -> int:
    return (slice_index << 6) | index


def slice_of(reg: int) -> int:
    return reg >> 6


def index_of(reg: int) -> int:
    return reg & 0x3F


def initial_register(arch: int) -> int:
    return register(arch // ARCH_PER_SLICE, arch % ARCH_PER_SLICE)


@dataclass
class DecodeSlot:
    valid: bool = True
    branch: bool = False
    may_except: bool = False
    dst: Optional[int] = None
    srcs: tuple = (None, None, None)

    @property
    def marking(self) -> bool:
        return self.valid and (self.branch or self.may_except)


@dataclass(frozen=True)
class DispatchSlot:
    valid: bool = False
    srcs: tuple = (0, 0, 0)
    new: int = 0
    prev: int = 0
    released_at_rename: bool = False


@dataclass
class RenamedGroup:
    slots: list
    checkpoint: Optional[int]


@dataclass
class RegisterState:
    free: bool = True
    count: int = 0
    redefined: bool = False
    released: bool = False
    consumed: bool = False
    free_tag: Optional[int] = None
    rel_prev_tag: Optional[int] = None
    succ: int = NO_REG
    arch: int = 0
    succ_old: int = NO_REG
    arch_old: int = 0


@dataclass(eq=False)
class Life:
    register: int
    creator: Optional["Instruction"]
    status: str = "mapped"
    pending: Optional[int] = 0
    consumed: bool = False
    redefiner: Optional["Instruction"] = None


@dataclass(eq=False)
class Instruction:
    sequence: int
    slot: DecodeSlot
    sources: list = field(default_factory=list)
    new: Optional[Life] = None
    prev: Optional[Life] = None
    checkpoint: Optional[int] = None
    squashed: bool = False


@dataclass
class Checkpoint:
    free: frozenset
    nre: frozenset
    spec_map: tuple
    spec_lives: tuple
    sequence: int
    resolved: bool = False


# Bus encodings

def parity_bits(payload: int) -> int:
    bits = 0
    for i in range(DEC_PARITY_BITS):
        parity = 0
        for j in range(i, DEC_PAYLOAD_BITS, DEC_PARITY_BITS):
            parity ^= (payload >> j) & 1
        bits |= parity << i
    return bits


def encode_decode_group(slots: Sequence[DecodeSlot], flip_parity: int = 0) -> int:
    payload = 0
    for position, slot in enumerate(_pad(slots)):
        word = int(slot.valid) | int(slot.branch) << 1 | int(slot.may_except) << 2
        if slot.dst is not None:
            word |= 1 << 3 | slot.dst << 4
        for number, src in enumerate(slot.srcs):
            if src is not None:
                word |= (1 | src << 1) << (9 + 6 * number)
        payload |= word << (DEC_SLOT_BITS * position)
    return payload | (parity_bits(payload) ^ flip_parity) << DEC_PAYLOAD_BITS


def decode_decode_group(word: int) -> tuple[list, bool]:
    payload = word & ((1 << DEC_PAYLOAD_BITS) - 1)
    parity_ok = parity_bits(payload) == word >> DEC_PAYLOAD_BITS
    slots = []
    for position in range(SLOTS):
        bits = payload >> (DEC_SLOT_BITS * position)
        srcs = []
        for number in range(SOURCES):
            field_bits = bits >> (9 + 6 * number)
            srcs.append((field_bits >> 1) & 0x1F if field_bits & 1 else None)
        slots.append(DecodeSlot(
            valid=bool(bits & 1),
            branch=bool(bits >> 1 & 1),
            may_except=bool(bits >> 2 & 1),
            dst=(bits >> 4) & 0x1F if bits >> 3 & 1 else None,
            srcs=tuple(srcs)))
    return slots, parity_ok


def encode_dispatch_group(slots: Sequence[DispatchSlot]) -> int:
    word = 0
    for position, slot in enumerate(slots):
        bits = int(slot.valid)
        for number, src in enumerate(slot.srcs):
            bits |= src << (1 + 9 * number)
        bits |= slot.new << 28 | slot.prev << 37 | int(slot.released_at_rename) << 46
        word |= bits << (DSP_SLOT_BITS * position)
    return word


def decode_dispatch_group(word: int) -> list:
    slots = []
    for position in range(SLOTS):
        bits = word >> (DSP_SLOT_BITS * position)
        slots.append(DispatchSlot(
            valid=bool(bits & 1),
            srcs=tuple((bits >> (1 + 9 * number)) & NO_REG for number in range(SOURCES)),
            new=(bits >> 28) & NO_REG,
            prev=(bits >> 37) & NO_REG,
            released_at_rename=bool(bits >> 46 & 1)))
    return slots


def encode_tags(registers: Sequence[Optional[int]], lanes: int) -> int:
    if len(registers) > lanes:
        raise ProtocolError(f"{len(registers)} tags for {lanes} lanes")
    word = 0
    for lane, reg in enumerate(registers):
        if reg is not None:
            word |= (1 | reg << 1) << (TAG_BITS * lane)
    return word


def decode_tags(word: int, lanes: int) -> list:
    tags = []
    for lane in range(lanes):
        bits = word >> (TAG_BITS * lane)
        tags.append((bits >> 1) & NO_REG if bits & 1 else None)
    return tags


def cut(slots: Sequence[DecodeSlot]) -> list:
    """Split a decode group before its second and later branches, keeping positions."""
    slots = _pad(slots)
    starts = [position for position, slot in enumerate(slots) if slot.valid and slot.branch][1:]
    bounds = [0] + starts + [SLOTS]
    parts = []
    for first, last in zip(bounds, bounds[1:]):
        parts.append([slot if first <= position < last else DecodeSlot(valid=False)
                      for position, slot in enumerate(slots)])
    return parts


def _pad(slots: Sequence[DecodeSlot]) -> list:
    if len(slots) > SLOTS:
        raise ProtocolError(f"{len(slots)} slots in a group")
    return list(slots) + [DecodeSlot(valid=False)] * (SLOTS - len(slots))


class RenameModel:
    """Transaction-level model of the rename unit, with eager release."""

    def __init__(self, regs_per_slice: int = DEFAULT_REGS_PER_SLICE):
        if not 16 <= regs_per_slice <= 44:
            raise ValueError(f"REGS_PER_SLICE {regs_per_slice} outside 16 to 44")
        self.regs_per_slice = regs_per_slice
        self.registers = [register(s, i) for i in range(regs_per_slice) for s in range(SLICES)]
        self.reset_core()

    # Resets

    def reset_core(self) -> None:
        self.control = 1
        self.release_enable = 1
        self.ckpt_limit = CHECKPOINTS
        self.releases = 0
        self.parity_errors = 0
        self.renamed = 0
        self.mispredicts = 0
        self.flushes = 0
        self.state = {reg: RegisterState() for reg in self.registers}
        self.lives = {reg: [] for reg in self.registers}
        self.in_flight = deque()
        self.sequence = 0
        self.committed_lives = []
        for arch in range(ARCH_REGS):
            life = Life(initial_register(arch), None)
            self.lives[life.register].append(life)
            self.committed_lives.append(life)
        self.committed_map = [life.register for life in self.committed_lives]
        self._rebuild_from_committed_map()

    def reset_reg(self) -> None:
        # only the port handshake lives in this domain, so the model state is kept
        pass

    # Register port

    def read_register(self, address: int) -> int:
        values = {
            CONTROL: self.control,
            CKPT_LIMIT: self.ckpt_limit,
            STATUS: len(self.active),
            RELEASES: self.releases,
            PARITY_ERRORS: self.parity_errors,
            RENAMED: self.renamed,
            MISPREDICTS: self.mispredicts,
            FLUSHES: self.flushes,
        }
        return values.get(address & 0xF, 0)

    def write_register(self, address: int, data: int) -> int:
        address &= 0xF
        data &= WORD_MASK
        old = self.read_register(address)
        if address == CONTROL:
            self.control = data & 1
        elif address == CKPT_LIMIT:
            # judge the whole word, so 0x81 is ignored rather than taken as 1
            if 1 <= data <= CHECKPOINTS:
                self.ckpt_limit = data
        elif address == RELEASES:
            self.releases = 0
        elif address == PARITY_ERRORS:
            self.parity_errors = 0
        elif address == RENAMED:
            self.renamed = 0
        elif address == MISPREDICTS:
            self.mispredicts = 0
        elif address == FLUSHES:
            self.flushes = 0
        return old

    # Decode side

    def accept_decode(self, word: int) -> list:
        slots, parity_ok = decode_decode_group(word)
        if not parity_ok:
            self.parity_errors = (self.parity_errors + 1) & WORD_MASK
        return cut(slots)

    def free_registers(self) -> list:
        return [reg for reg in self.registers if self.state[reg].free]

    def rename_group(self, slots: Sequence[DecodeSlot], registers: Optional[Sequence[int]] = None,
                     dispatched: bool = True) -> RenamedGroup:
        slots = _pad(slots)
        branches = [slot for slot in slots if slot.valid and slot.branch]
        if len(branches) > 1:
            raise ProtocolError("a renamed group holds at most one branch")
        if branches and len(self.active) >= self.ckpt_limit:
            raise Stall("active checkpoints at the limit")
        needed = sum(1 for slot in slots if slot.valid and slot.dst is not None)
        if registers is None:
            registers = self.free_registers()[:needed]
            if len(registers) < needed:
                raise Stall("too few free registers")
        registers = list(registers)
        self._check_allocation(registers, needed)

        # The slices take the release enable from group beats only, squashed ones included.
        self.release_enable = self.control & 1

        allocations = iter(registers)
        renamed = []
        checkpoint = None
        for slot in slots:
            if not slot.valid:
                renamed.append(DispatchSlot())
                continue
            self.sequence += 1
            instruction = Instruction(self.sequence, slot)

            # read sources
            sources = [NO_REG if arch is None else self.spec_map[arch] for arch in slot.srcs]
            source_lives = [None if arch is None else self.spec_lives[arch] for arch in slot.srcs]

            # mark mappings live before the slot
            if slot.marking:
                for reg in self.spec_map:
                    self.state[reg].count = NRE

            # count consumers
            for reg, life in zip(sources, source_lives):
                if life is None:
                    continue
                self._increment(reg)
                if life.pending is not None:
                    life.pending += 1
                instruction.sources.append(life)

            # replace destination
            new = prev = NO_REG
            if slot.dst is not None:
                new = next(allocations)
                prev = self.spec_map[slot.dst]
                self._allocate(new)
                life = Life(new, instruction)
                self.lives[new].append(life)
                instruction.new = life
                instruction.prev = self.spec_lives[slot.dst]
                self._redefine(prev, new, slot.dst)
                instruction.prev.status = "redefined"
                instruction.prev.redefiner = instruction
                self.spec_map[slot.dst] = new
                self.spec_lives[slot.dst] = life
                if slot.marking:
                    self.state[new].count = NRE

            self.in_flight.append(instruction)
            if slot.branch:
                checkpoint = self._take_checkpoint(instruction)
            renamed.append(DispatchSlot(True, tuple(sources), new, prev, False))

        if dispatched:
            self.renamed = (self.renamed + sum(slot.valid for slot in slots)) & WORD_MASK
        return RenamedGroup(renamed, checkpoint)

    # Issue side

    def issue(self, *registers: int) -> None:
        if len(registers) > ISSUE_LANES:
            raise ProtocolError(f"{len(registers)} issue tags in one cycle")
        for reg in registers:
            self._check_register(reg)
            state = self.state[reg]
            if state.free:
                raise ProtocolError(f"issue tag for free register {reg:#05x}")
            life = self._active_life(reg)
            if life is not None and life.pending is not None:
                if life.pending == 0:
                    raise ProtocolError(f"issue tag for {reg:#05x} with no renamed consumer")
                life.pending -= 1
            if life is not None:
                life.consumed = True
            if state.count == 0:
                raise ProtocolError(f"count of {reg:#05x} decremented below zero")
            if state.count != NRE:
                state.count -= 1
            state.consumed = True

    # Release

    def releasable(self, reg: int) -> bool:
        state = self.state[reg]
        return bool(self.release_enable) and not state.free and not state.released \
            and state.redefined and state.consumed and state.count == 0

    def try_release(self, reg: int) -> bool:
        self._check_register(reg)
        if not self.releasable(reg):
            return False
        state = self.state[reg]
        life = self._active_life(reg)
        state.free = True
        state.released = True
        state.rel_prev_tag = state.free_tag
        state.free_tag = self._youngest()
        state.succ_old = state.succ
        state.arch_old = state.arch
        if life is not None:
            life.status = "released"
        self.releases = (self.releases + 1) & WORD_MASK
        return True

    def release_all(self) -> list:
        return [reg for reg in self.registers if self.try_release(reg)]

    # Commit

    def commit(self, lanes: Sequence[Optional[int]]) -> list:
        if len(lanes) > COMMIT_LANES:
            raise ProtocolError(f"{len(lanes)} commit lanes in one cycle")
        lookups = []
        for reg in lanes:
            if reg is None:
                lookups.append(None)
                continue
            self._check_register(reg)
            instruction = self._next_destination()
            if instruction.prev.register != reg:
                raise ProtocolError(
                    f"commit lane names {reg:#05x}, oldest destination replaced {instruction.prev.register:#05x}")
            for index in self.active:
                checkpoint = self.checkpoints[index]
                if not checkpoint.resolved and checkpoint.sequence < instruction.sequence:
                    raise ProtocolError(f"commit ahead of unresolved checkpoint {index}")
            while self.in_flight[0] is not instruction:
                self.in_flight.popleft()
            self.in_flight.popleft()

            # look up and free, or clear the owed skip
            state = self.state[reg]
            owed_skip = instruction.prev.status == "released"
            if state.released != owed_skip:
                raise InvariantError(f"released bit of {reg:#05x} disagrees with its history")
            if state.released:
                arch, succ = state.arch_old, state.succ_old
                state.released = False
            else:
                if state.free:
                    raise InvariantError(f"commit frees {reg:#05x} twice")
                arch, succ = state.arch, state.succ
                self._free(reg)
            if (arch, succ) != (instruction.slot.dst, instruction.new.register):
                raise InvariantError(f"successor table of {reg:#05x} gives arch {arch} succ {succ:#05x}")
            self._end_life(instruction.prev)
            self.committed_map[arch] = succ
            self.committed_lives[arch] = instruction.new
            lookups.append((arch, succ))
        return lookups

    # Branch resolution

    def resolve(self, index: int) -> None:
        checkpoint = self.checkpoints.get(index)
        if checkpoint is None or checkpoint.resolved:
            raise ProtocolError(f"resolution of checkpoint {index}, which is not pending")
        checkpoint.resolved = True
        self._retire()

    def mispredict(self, index: int) -> list:
        checkpoint = self.checkpoints.get(index)
        if checkpoint is None or checkpoint.resolved:
            raise ProtocolError(f"mispredict of checkpoint {index}, which is not pending")
        position = self.active.index(index)
        after_set = set(self.active[position:])

        def after(tag: Optional[int]) -> bool:
            return tag is not None and tag in after_set

        # restore register state
        for reg, state in self.state.items():
            freed_after = after(state.free_tag)
            if freed_after and (reg in checkpoint.free or after(state.rel_prev_tag)):
                state.released = False
            state.free = reg in checkpoint.free or freed_after
            if reg in checkpoint.nre:
                state.count = NRE
            if freed_after:
                state.free_tag = index
            if after(state.rel_prev_tag):
                state.rel_prev_tag = index

        # discard younger checkpoints
        for younger in self.active[position + 1:]:
            del self.checkpoints[younger]
        self.active = self.active[:position + 1]
        checkpoint.resolved = True
        self.next_checkpoint = (index + 1) % CHECKPOINTS
        self.spec_map = list(checkpoint.spec_map)
        self.spec_lives = list(checkpoint.spec_lives)

        # squash younger instructions
        while self.in_flight and self.in_flight[-1].sequence > checkpoint.sequence:
            self._squash(self.in_flight.pop(), checkpoint.sequence)

        self.mispredicts = (self.mispredicts + 1) & WORD_MASK
        self._retire()
        return list(self.spec_map)

    # Exception flush

    def flush(self, skip: int = 0, mispredict: bool = False) -> None:
        """Flush with the first skip in-flight instructions (no destinations) already committed.

        A mispredict at the pins with the flush, or during its sequence, is ignored but counted.
        """
        head = list(self.in_flight)[:skip]
        if len(head) != skip or any(item.slot.dst is not None for item in head):
            raise ProtocolError("flush skips an instruction that needs a commit lane")
        rest = list(self.in_flight)[skip:]
        if rest and not rest[0].slot.marking:
            raise ProtocolError("flush while the oldest uncommitted instruction is neither a branch nor may-except")
        for reg in self.committed_map:
            if self.state[reg].free:
                raise InvariantError(f"committed-map register {reg:#05x} is free at a legal flush")
        self.flushes = (self.flushes + 1) & WORD_MASK
        if mispredict:
            self.mispredicts = (self.mispredicts + 1) & WORD_MASK
        self._rebuild_from_committed_map()

    # Invariants

    def check_invariants(self) -> None:
        spec_registers = {}
        for arch, reg in enumerate(self.spec_map):
            if reg in spec_registers:
                raise InvariantError(f"{reg:#05x} allocated twice, mapped by r{spec_registers[reg]} and r{arch}")
            spec_registers[reg] = arch
            life = self.spec_lives[arch]
            if life.register != reg or life.status != "mapped":
                raise InvariantError(f"r{arch} maps {reg:#05x}, whose life is {life.status}")
        owed = {instruction.prev.register for instruction in self.in_flight if instruction.prev is not None}

        for reg in self.registers:
            state = self.state[reg]
            active = [life for life in self.lives[reg] if life.status in ("mapped", "redefined")]
            skips = [life for life in self.lives[reg] if life.status == "released"]
            if len(active) > 1:
                raise InvariantError(f"{reg:#05x} allocated twice")
            if state.free == bool(active):
                raise InvariantError(f"free bit of {reg:#05x} is {int(state.free)} with {len(active)} live mappings")
            if not state.free and reg not in spec_registers and reg not in owed:
                raise InvariantError(f"{reg:#05x} leaked: allocated, unmapped and owed no commit")
            if len(skips) > 1 or state.released != bool(skips):
                raise InvariantError(f"released bit of {reg:#05x} is {int(state.released)} with {len(skips)} owed skips")
            if not 0 <= state.count <= NRE:
                raise InvariantError(f"count of {reg:#05x} is {state.count}")
            for tag in (state.free_tag, state.rel_prev_tag):
                if tag is not None and tag not in self.checkpoints:
                    raise InvariantError(f"tag {tag} of {reg:#05x} names no active checkpoint")
            for life in skips:
                if not life.consumed:
                    raise InvariantError(f"{reg:#05x} released with no consumer issued")
                redefiner = life.redefiner
                if (state.arch_old, state.succ_old) != (redefiner.slot.dst, redefiner.new.register):
                    raise InvariantError(f"old successor pair of {reg:#05x} is stale")
            if not active:
                continue
            life = active[0]
            if life.status == "redefined":
                redefiner = life.redefiner
                if not state.redefined:
                    raise InvariantError(f"{reg:#05x} replaced but its redefined bit is clear")
                if (state.arch, state.succ) != (redefiner.slot.dst, redefiner.new.register):
                    raise InvariantError(f"successor pair of {reg:#05x} is stale")
            elif state.redefined and state.count != NRE:
                raise InvariantError(f"live {reg:#05x} holds a stale redefined bit and is not NRE")
            if state.count != NRE:
                if life.pending is None:
                    raise InvariantError(f"{reg:#05x} lost squashed consumers and is not NRE")
                if state.count != life.pending:
                    raise InvariantError(f"count of {reg:#05x} is {state.count} with {life.pending} consumers pending")

        if len(self.active) > CHECKPOINTS or set(self.active) != set(self.checkpoints):
            raise InvariantError("checkpoint ring is inconsistent")

    # Internals

    def _check_register(self, reg: int) -> None:
        if reg not in self.state:
            raise ProtocolError(f"{reg:#05x} is not a physical register")

    def _check_allocation(self, registers: list, needed: int) -> None:
        if len(registers) != needed:
            raise ProtocolError(f"{len(registers)} registers given for {needed} destinations")
        if len(set(registers)) != len(registers):
            raise ProtocolError("one register given for two destinations")
        for reg in registers:
            self._check_register(reg)
            if not self.state[reg].free:
                raise ProtocolError(f"{reg:#05x} allocated while not free")

    def _increment(self, reg: int) -> None:
        state = self.state[reg]
        if state.count != NRE:
            state.count = min(state.count + 1, NRE)

    def _allocate(self, reg: int) -> None:
        state = self.state[reg]
        state.free = False
        state.redefined = False
        state.consumed = False
        state.count = 0

    def _redefine(self, prev: int, new: int, arch: int) -> None:
        state = self.state[prev]
        state.redefined = True
        state.succ = new
        state.arch = arch

    def _free(self, reg: int) -> None:
        state = self.state[reg]
        state.free = True
        state.free_tag = self._youngest()

    def _youngest(self) -> Optional[int]:
        return self.active[-1] if self.active else None

    def _active_life(self, reg: int) -> Optional[Life]:
        active = [life for life in self.lives[reg] if life.status in ("mapped", "redefined")]
        return active[0] if len(active) == 1 else None

    def _next_destination(self) -> Instruction:
        for instruction in self.in_flight:
            if instruction.slot.dst is not None:
                return instruction
        raise ProtocolError("commit lane with no renamed destination in flight")

    def _take_checkpoint(self, instruction: Instruction) -> int:
        index = self.next_checkpoint
        if index in self.checkpoints:
            raise InvariantError(f"checkpoint {index} reused while active")
        self.checkpoints[index] = Checkpoint(
            free=frozenset(reg for reg, state in self.state.items() if state.free),
            nre=frozenset(reg for reg, state in self.state.items() if state.count == NRE),
            spec_map=tuple(self.spec_map),
            spec_lives=tuple(self.spec_lives),
            sequence=instruction.sequence)
        self.active.append(index)
        self.next_checkpoint = (index + 1) % CHECKPOINTS
        instruction.checkpoint = index
        return index

    def _retire(self) -> None:
        while self.active and self.checkpoints[self.active[0]].resolved:
            index = self.active.pop(0)
            del self.checkpoints[index]
            for state in self.state.values():
                if state.free_tag == index:
                    state.free_tag = None
                if state.rel_prev_tag == index:
                    state.rel_prev_tag = None

    def _squash(self, instruction: Instruction, boundary: int) -> None:
        instruction.squashed = True
        for life in instruction.sources:
            life.pending = None
        if instruction.new is not None:
            self._end_life(instruction.new)
        prev = instruction.prev
        if prev is None or prev.redefiner is not instruction:
            return
        if prev.status == "redefined":
            prev.status = "mapped"
            prev.redefiner = None
        elif prev.status == "released":
            if prev.creator is None or prev.creator.sequence <= boundary:
                raise InvariantError(f"{prev.register:#05x} was released early and its redefiner is squashed")
            self._end_life(prev)

    def _end_life(self, life: Life) -> None:
        life.status = "dead"
        if life in self.lives[life.register]:
            self.lives[life.register].remove(life)

    def _rebuild_from_committed_map(self) -> None:
        for state in self.state.values():
            state.free = True
            state.released = False
            state.free_tag = None
            state.rel_prev_tag = None
        for reg, lives in self.lives.items():
            for life in lives:
                life.status = "dead"
            self.lives[reg] = []
        for arch, life in enumerate(self.committed_lives):
            life.status = "mapped"
            life.redefiner = None
            life.pending = 0
            life.consumed = False
            self.lives[life.register].append(life)
            state = self.state[life.register]
            state.free = False
            state.count = NRE
            state.redefined = False
            state.consumed = False
        self.in_flight = deque()
        self.checkpoints = {}
        self.active = []
        self.next_checkpoint = 0
        self.spec_map = list(self.committed_map)
        self.spec_lives = list(self.committed_lives)
