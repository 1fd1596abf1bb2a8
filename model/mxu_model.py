import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

COLUMNS = 16
ROWS = 8
GROUPS = 256
ID_UNIT = 0x4D58

MASK32 = 0xFFFF_FFFF

LOAD_A = 1
LOAD_B = 2
COMPUTE = 3
DRAIN = 4
RESERVED = None

ADDR_ID = 0x00
ADDR_SCRATCH = 0x01
ADDR_STATUS = 0x02
ADDR_ERROR = 0x03
ADDR_GROUPS = 0x04
ADDR_COMMANDS = 0x05

ERROR_RESERVED = 0x1
ERROR_EMPTY_DRAIN = 0x2
# ID[15:8] is the layout revision: base-layer revision in its high nibble,
# metal revision in its low one. ERROR.empty_drain came with release 1.2's
# metal fix (0x01) and is in the RTL of every later base layout (0x10 on).
EMPTY_DRAIN_REVISION = 0x01


def base_revision(revision):
    return (revision >> 4) & 0xF


def metal_fix(revision):
    return revision & 0xF


class UndefinedBank(Exception):
    pass


class ReleasePackageError(Exception):
    pass


class PortError(Exception):
    pass


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# SPEED GRADES
# The 1.2 GHz grade is the same RTL with MXU_GRADE_1G2 defined. It adds the
# addend stage between the products and the accumulators, so groups and
# drain shifts both reach the accumulators one cycle later.

@dataclass(frozen=True)
class Grade:
    name: str
    defines: tuple
    clock_ns: float
    group_to_acc: int     # slot to accumulator update of a group
    shift_to_acc: int     # slot to accumulator move of a drain shift


GRADE_1G0 = Grade("1.0 GHz", (), 1.0, 6, 6)
GRADE_1G2 = Grade("1.2 GHz", ("MXU_GRADE_1G2",), 0.833, 7, 7)
GRADES = (GRADE_1G0, GRADE_1G2)
LATENCY_LIMIT = 8     # bank read to accumulator update, in cycles


# RELEASE PACKAGE
# The metal revision is read from the RTL's own package, so that the model
# cannot drift from the tie cells. A package that cannot be read stops the
# model rather than leaving it at a default.

RELEASE_PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mxu_release_pkg.sv"

REVISION_DECLARATION = re.compile(
    r"localparam\s+logic\s*\[\s*7\s*:\s*0\s*\]\s*METAL_REVISION\s*=\s*([^;]*);")
REVISION_LITERAL = re.compile(r"8\s*'\s*([hHdDbB])\s*([0-9a-fA-F_]+)")
LITERAL_BASES = {"h": 16, "d": 10, "b": 2}
CONDITIONAL = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


def select_defined(code, defines, path):
    """The lines of code that the preprocessor keeps with these names defined."""
    kept = []
    stack = []      # [this branch is kept, an earlier branch of the block was kept]
    for line in code.splitlines():
        match = CONDITIONAL.match(line)
        if match is None:
            if all(taking for taking, _ in stack):
                kept.append(line)
            continue
        keyword, name = match.groups()
        if keyword in ("ifdef", "ifndef", "elsif") and not name:
            raise ReleasePackageError(f"{path}: `{keyword} without a name")
        if keyword in ("ifdef", "ifndef"):
            taking = (name in defines) == (keyword == "ifdef")
            stack.append([taking, taking])
            continue
        if not stack:
            raise ReleasePackageError(f"{path}: `{keyword} without `ifdef")
        entry = stack[-1]
        if keyword == "elsif":
            entry[0] = not entry[1] and name in defines
            entry[1] = entry[1] or entry[0]
        elif keyword == "else":
            entry[0] = not entry[1]
            entry[1] = True
        else:
            stack.pop()
    if stack:
        raise ReleasePackageError(f"{path}: `ifdef without `endif")
    return "\n".join(kept)


def read_metal_revision(path=RELEASE_PACKAGE, defines=()):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReleasePackageError(f"cannot read the release package {path}: {error}") from error
    code = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    code = select_defined(code, set(defines), path)
    values = REVISION_DECLARATION.findall(code)
    if len(values) != 1:
        raise ReleasePackageError(
            f"{path} declares METAL_REVISION as an 8-bit localparam {len(values)} times, expected once")
    literal = REVISION_LITERAL.fullmatch(values[0].strip())
    if literal is None:
        raise ReleasePackageError(f"{path}: METAL_REVISION = {values[0].strip()} is not an 8-bit literal")
    base = LITERAL_BASES[literal.group(1).lower()]
    try:
        value = int(literal.group(2).replace("_", ""), base)
    except ValueError as error:
        raise ReleasePackageError(f"{path}: METAL_REVISION = {values[0].strip()} does not parse") from error
    if value > 0xFF:
        raise ReleasePackageError(f"{path}: METAL_REVISION = {values[0].strip()} does not fit 8 bits")
    return value


METAL_REVISION = read_metal_revision(defines=GRADE_1G0.defines)
METAL_REVISION_1G2 = read_metal_revision(defines=GRADE_1G2.defines)


# COMMAND ENCODING

@dataclass(frozen=True)
class Command:
    opcode: int
    kind: object
    bank: int = 0
    base: int = 0       # load base group, or A base of a compute
    b_base: int = 0
    count: int = 1


def decode(word):
    opcode = field(word, 63, 60)
    bank = field(word, 48, 48)
    b_base = field(word, 23, 16)
    count = field(word, 15, 8) + 1
    base = field(word, 7, 0)
    if opcode == LOAD_A:
        return Command(opcode, LOAD_A, bank=bank, base=base, count=count)
    if opcode == LOAD_B:
        return Command(opcode, LOAD_B, base=base, count=count)
    if opcode == COMPUTE:
        return Command(opcode, COMPUTE, bank=bank, base=base, b_base=b_base, count=count)
    if opcode == DRAIN:
        return Command(opcode, DRAIN)
    return Command(opcode, RESERVED)


def encode(kind, bank=0, base=0, b_base=0, count=1):
    if not 1 <= count <= GROUPS:
        raise ValueError("count must be 1 to 256")
    word = kind << 60
    if kind in (LOAD_A, COMPUTE):
        word |= (bank & 1) << 48
    if kind == COMPUTE:
        word |= (b_base & 0xFF) << 16
    if kind in (LOAD_A, LOAD_B, COMPUTE):
        word |= ((count - 1) & 0xFF) << 8
        word |= base & 0xFF
    return word


# BEAT FORMATS

def compress(elements):
    """Stores a 2:4 group as (v0, v1, i0, i1) with i0 < i1 and zero padding."""
    nonzero = [index for index, value in enumerate(elements) if value != 0]
    if len(nonzero) > 2:
        raise ValueError("more than two nonzero elements in a group")
    if len(nonzero) == 2:
        picked = nonzero
    elif len(nonzero) == 1 and nonzero[0] < 3:
        picked = [nonzero[0], nonzero[0] + 1]
    elif len(nonzero) == 1:
        picked = [2, 3]
    else:
        picked = [0, 1]
    return elements[picked[0]], elements[picked[1]], picked[0], picked[1]


def a_beat(groups):
    """One A beat from the (v0, v1, i0, i1) group of each of the eight rows."""
    beat = 0
    for row, (v0, v1, i0, i1) in enumerate(groups):
        beat |= (v0 & 0xFF) << (16 * row)
        beat |= (v1 & 0xFF) << (16 * row + 8)
        beat |= (i0 & 0x3) << (4 * row + 128)
        beat |= (i1 & 0x3) << (4 * row + 130)
    return beat


def a_groups(beat):
    groups = []
    for row in range(ROWS):
        groups.append((
            signed8(field(beat, 16 * row + 7, 16 * row)),
            signed8(field(beat, 16 * row + 15, 16 * row + 8)),
            field(beat, 4 * row + 129, 4 * row + 128),
            field(beat, 4 * row + 131, 4 * row + 130),
        ))
    return groups


def b_beat(rows, columns=COLUMNS):
    """One B beat from the four rows of a group, each a list of signed bytes."""
    beat = 0
    for row in range(4):
        for column in range(columns):
            beat |= (rows[row][column] & 0xFF) << (128 * row + 8 * column)
    return beat


def b_rows(beat, columns=COLUMNS):
    return [[signed8(field(beat, 128 * row + 8 * column + 7, 128 * row + 8 * column))
             for column in range(columns)] for row in range(4)]


# FUNCTIONAL MODEL

class Mxu:
    """Each command takes effect once every earlier command that it waits for is done."""

    def __init__(self, columns=COLUMNS, metal_revision=None, grade=GRADE_1G0):
        self.columns = columns
        if metal_revision is None:
            metal_revision = read_metal_revision(defines=grade.defines)
        self.metal_revision = metal_revision
        self.scratch = 0
        self.reset_compute()

    # RESETS

    def reset_compute(self):
        self.pending = []           # [command, beats] not yet carried out
        self.drain_out = deque()
        self.c = [[0] * self.columns for _ in range(ROWS)]
        self.error = 0
        self.computed = False       # a COMPUTE taken since reset or the last DRAIN
        self.groups = 0
        self.commands = 0
        # Bank contents are kept by the macros but not guaranteed.
        self.a_banks = [[None] * GROUPS for _ in range(2)]
        self.b_bank = [None] * GROUPS

    def reset_register(self):
        self.scratch = 0

    # PORTS

    def command(self, word):
        self.commands = (self.commands + 1) & MASK32
        command = decode(word)
        if command.kind is RESERVED:
            self.error |= ERROR_RESERVED
            return command
        self.pending.append([command, []])
        self._advance()
        return command

    def load(self, beat):
        for entry in self.pending:
            command, beats = entry
            if command.kind in (LOAD_A, LOAD_B) and len(beats) < command.count:
                beats.append(beat)
                self._advance()
                return command
        raise PortError("no load command takes a beat")

    def load_ready(self):
        return any(command.kind in (LOAD_A, LOAD_B) and len(beats) < command.count
                   for command, beats in self.pending)

    def take_drain_beat(self):
        if not self.drain_out:
            raise PortError("no drain beat offered")
        return self.drain_out.popleft()

    def drain_offered(self):
        return len(self.drain_out)

    # REGISTERS

    def read_register(self, address):
        address &= 0x3F
        if address == ADDR_ID:
            return (ID_UNIT << 16) | (self.metal_revision << 8) | self.columns
        if address == ADDR_SCRATCH:
            return self.scratch
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_ERROR:
            return self.error
        if address == ADDR_GROUPS:
            return self.groups
        if address == ADDR_COMMANDS:
            return self.commands
        return 0

    def write_register(self, address, value):
        address &= 0x3F
        if address == ADDR_SCRATCH:
            self.scratch = value & MASK32
        elif address == ADDR_ERROR:
            self.error &= ~value & MASK32

    def status(self):
        """STATUS at rest. Busy bits depend on timing and are not modelled."""
        if self.pending or self.drain_out:
            return None
        return 0

    # ORDERING

    def _waits_for(self, command, earlier):
        if command.kind in (COMPUTE, DRAIN):
            if earlier.kind in (COMPUTE, DRAIN):
                return True
        if command.kind in (LOAD_A, LOAD_B) and earlier.kind in (LOAD_A, LOAD_B):
            return True
        if command.kind == COMPUTE:
            return earlier.kind == LOAD_B or (earlier.kind == LOAD_A and earlier.bank == command.bank)
        if command.kind == LOAD_A:
            return earlier.kind == COMPUTE and earlier.bank == command.bank
        if command.kind == LOAD_B:
            return earlier.kind == COMPUTE
        return False

    def _advance(self):
        progress = True
        while progress:
            progress = False
            for position, (command, beats) in enumerate(self.pending):
                if any(self._waits_for(command, earlier) for earlier, _ in self.pending[:position]):
                    continue
                if command.kind in (LOAD_A, LOAD_B) and len(beats) < command.count:
                    continue
                self._run(command, beats)
                del self.pending[position]
                progress = True
                break

    def _run(self, command, beats):
        if command.kind == LOAD_A:
            for offset, beat in enumerate(beats):
                self.a_banks[command.bank][(command.base + offset) % GROUPS] = a_groups(beat)
        elif command.kind == LOAD_B:
            for offset, beat in enumerate(beats):
                self.b_bank[(command.base + offset) % GROUPS] = b_rows(beat, self.columns)
        elif command.kind == COMPUTE:
            self.computed = True
            for offset in range(command.count):
                self._group((command.base + offset) % GROUPS, (command.b_base + offset) % GROUPS, command.bank)
        elif command.kind == DRAIN:
            # The compute engine runs COMPUTE and DRAIN in command order, so
            # this is the order in which it takes them.
            if not self.computed and self.metal_revision >= EMPTY_DRAIN_REVISION:
                self.error |= ERROR_EMPTY_DRAIN
            self.computed = False
            for beat in self._drain_order():
                self.drain_out.append(beat)
            self.c = [[0] * self.columns for _ in range(ROWS)]

    def _group(self, a_address, b_address, bank):
        a_rows = self.a_banks[bank][a_address]
        b = self.b_bank[b_address]
        if a_rows is None or b is None:
            raise UndefinedBank("group reads a bank entry that was not loaded since reset")
        for row, (v0, v1, i0, i1) in enumerate(a_rows):
            accumulators = self.c[row]
            for column in range(self.columns):
                product = v0 * b[i0][column] + v1 * b[i1][column]
                accumulators[column] = (accumulators[column] + product) & MASK32
        self.groups = (self.groups + 1) & MASK32

    def _drain_order(self):
        beats = []
        for number in range(2 * self.columns):
            column = self.columns - 1 - number // 2
            first_row = 4 * (number % 2)
            beat = 0
            for slot in range(4):
                beat |= self.c[first_row + slot][column] << (32 * slot)
            beats.append(beat)
        return beats


# SLOT TIMING
# Issue slots of the compute engine and bank port cycles of both engines,
# with ld_valid and dr_ready held at 1 and the queue never empty.

B_READ_DELAY = 2      # B banks are read two cycles after the A banks
WRITE_DELAY = 1       # a beat transferred in cycle t is written in t+1


@dataclass
class Timing:
    command: Command
    first: int = None   # first slot, or first write cycle of a load
    last: int = None


def schedule(commands, columns=COLUMNS, grade=GRADE_1G0):
    timings = []
    next_slot = 0
    next_write = WRITE_DELAY
    last_group_slot = None
    last_shift_slot = None

    for command in commands:
        timing = Timing(command)

        if command.kind == COMPUTE:
            first = next_slot
            for earlier in timings:
                if earlier.command.kind == LOAD_A and earlier.command.bank == command.bank:
                    first = max(first, earlier.last + 1)
                if earlier.command.kind == LOAD_B:
                    first = max(first, earlier.last + 1 - B_READ_DELAY)
            if last_shift_slot is not None:
                first = max(first, last_shift_slot + grade.shift_to_acc - grade.group_to_acc + 1)
            timing.first = first
            timing.last = first + command.count - 1
            next_slot = timing.last + 1
            last_group_slot = timing.last

        elif command.kind == DRAIN:
            first = next_slot
            if last_group_slot is not None:
                first = max(first, last_group_slot + grade.group_to_acc - grade.shift_to_acc + 1)
            timing.first = first
            timing.last = first + 2 * columns - 1
            next_slot = timing.last + 1
            last_shift_slot = timing.last

        elif command.kind == LOAD_A:
            first = next_write
            for earlier in timings:
                if earlier.command.kind == COMPUTE and earlier.command.bank == command.bank:
                    first = max(first, earlier.last + 1)
            timing.first = first
            timing.last = first + command.count - 1
            next_write = timing.last + 1

        elif command.kind == LOAD_B:
            first = next_write
            for earlier in timings:
                if earlier.command.kind == COMPUTE:
                    first = max(first, earlier.last + B_READ_DELAY + 1)
            timing.first = first
            timing.last = first + command.count - 1
            next_write = timing.last + 1

        else:
            continue

        timings.append(timing)

    check_ports(timings)
    return timings


def port_cycles(timings):
    reads = {"a0": set(), "a1": set(), "b": set()}
    writes = {"a0": set(), "a1": set(), "b": set()}
    for timing in timings:
        command = timing.command
        cycles = range(timing.first, timing.last + 1)
        if command.kind == COMPUTE:
            reads["a%d" % command.bank].update(cycles)
            reads["b"].update(cycle + B_READ_DELAY for cycle in cycles)
        elif command.kind == LOAD_A:
            writes["a%d" % command.bank].update(cycles)
        elif command.kind == LOAD_B:
            writes["b"].update(cycles)
    return reads, writes


def check_ports(timings):
    reads, writes = port_cycles(timings)
    for bank in reads:
        both = reads[bank] & writes[bank]
        if both:
            raise AssertionError("bank %s read and written in cycle %d" % (bank, min(both)))
    slots = [cycle for timing in timings if timing.command.kind in (COMPUTE, DRAIN)
             for cycle in range(timing.first, timing.last + 1)]
    if len(slots) != len(set(slots)):
        raise AssertionError("two slots issued in one cycle")


def idle_slots(timings):
    """Slots without a group between each pair of consecutive computes."""
    computes = [timing for timing in timings if timing.command.kind == COMPUTE]
    return [later.first - earlier.last - 1 for earlier, later in zip(computes, computes[1:])]
