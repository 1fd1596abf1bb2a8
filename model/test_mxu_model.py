import random
import re
from pathlib import Path

import pytest

import mxu_model as mxu
from mxu_model import COMPUTE, DRAIN, LOAD_A, LOAD_B

MASK32 = 0xFFFF_FFFF
COLUMNS = 16


# REFERENCE

def sparse_a(rng, groups):
    """Dense A with at most two nonzero elements in every group of four."""
    a = [[0] * (4 * groups) for _ in range(8)]
    for row in range(8):
        for group in range(groups):
            for index in rng.sample(range(4), rng.randint(0, 2)):
                a[row][4 * group + index] = rng.choice([v for v in range(-128, 128) if v])
    return a


def dense_b(rng, groups):
    return [[rng.randint(-128, 127) for _ in range(COLUMNS)] for _ in range(4 * groups)]


def reference(a, b, start=None):
    c = [[0] * COLUMNS for _ in range(8)] if start is None else [list(row) for row in start]
    for row in range(8):
        for column in range(COLUMNS):
            total = sum(a[row][k] * b[k][column] for k in range(len(b)))
            c[row][column] = (c[row][column] + total) & MASK32
    return c


def a_beats(a, groups):
    return [mxu.a_beat([mxu.compress(a[row][4 * g:4 * g + 4]) for row in range(8)]) for g in range(groups)]


def b_beats(b, groups):
    return [mxu.b_beat(b[4 * g:4 * g + 4]) for g in range(groups)]


def unpack_drain(beats):
    """C from the 32 drain beats: beat 2j holds rows 0 to 3 of column 15-j, beat 2j+1 rows 4 to 7."""
    assert len(beats) == 2 * COLUMNS
    c = [[None] * COLUMNS for _ in range(8)]
    for j in range(COLUMNS):
        for half in range(2):
            beat = beats[2 * j + half]
            for slot in range(4):
                c[4 * half + slot][COLUMNS - 1 - j] = (beat >> (32 * slot)) & MASK32
    return c


def drain(model):
    model.command(mxu.encode(DRAIN))
    return unpack_drain([model.take_drain_beat() for _ in range(2 * COLUMNS)])


def run_block(model, a, b, groups, bank=0, a_base=0, b_base=0):
    model.command(mxu.encode(LOAD_A, bank=bank, base=a_base, count=groups))
    for beat in a_beats(a, groups):
        model.load(beat)
    model.command(mxu.encode(LOAD_B, base=b_base, count=groups))
    for beat in b_beats(b, groups):
        model.load(beat)
    model.command(mxu.encode(COMPUTE, bank=bank, base=a_base, b_base=b_base, count=groups))


# ENCODINGS

def test_command_fields():
    word = 0x1001_0000_0000_FF05
    command = mxu.decode(word)
    assert (command.kind, command.bank, command.count, command.base) == (LOAD_A, 1, 256, 5)

    command = mxu.decode(0x2000_0000_0000_03FE)
    assert (command.kind, command.count, command.base) == (LOAD_B, 4, 0xFE)

    command = mxu.decode(0x3001_0000_00AB_0010)
    assert (command.kind, command.bank, command.b_base, command.count, command.base) == (COMPUTE, 1, 0xAB, 1, 0x10)

    assert mxu.decode(0x4FFF_FFFF_FFFF_FFFF).kind == DRAIN
    assert mxu.encode(COMPUTE, bank=1, base=0x10, b_base=0xAB, count=1) == 0x3001_0000_00AB_0010
    assert mxu.encode(LOAD_A, bank=1, base=5, count=256) == word


def test_unused_bits_ignored():
    assert mxu.decode(0x1FFE_FFFF_FF00_0102) == mxu.decode(0x1000_0000_0000_0102)
    assert mxu.decode(0x20FF_0000_00FF_0102) == mxu.decode(0x2000_0000_0000_0102)


def test_beat_layout():
    groups = [(0, 0, 0, 0)] * 8
    groups[3] = (-1, 2, 1, 3)
    beat = mxu.a_beat(groups)
    assert beat == (0xFF << 48) | (0x02 << 56) | (0x1 << 140) | (0x3 << 142)
    assert mxu.a_groups(beat)[3] == (-1, 2, 1, 3)

    rows = [[0] * COLUMNS for _ in range(4)]
    rows[2][5] = -128
    assert mxu.b_beat(rows) == 0x80 << (256 + 40)
    assert mxu.b_rows(mxu.b_beat(rows))[2][5] == -128


def test_compress_pads_with_zero():
    assert mxu.compress([0, 0, 0, 0]) == (0, 0, 0, 1)
    assert mxu.compress([0, 0, 7, 0]) == (7, 0, 2, 3)
    assert mxu.compress([0, 0, 0, -3]) == (0, -3, 2, 3)
    assert mxu.compress([5, 0, 0, -3]) == (5, -3, 0, 3)
    with pytest.raises(ValueError):
        mxu.compress([1, 1, 1, 0])


# COMPUTE AGAINST THE DENSE REFERENCE

@pytest.mark.parametrize("seed, groups", [(1, 1), (2, 7), (3, 64), (4, 256)])
def test_random_sparse_against_dense(seed, groups):
    rng = random.Random(seed)
    a = sparse_a(rng, groups)
    b = dense_b(rng, groups)
    model = mxu.Mxu()
    run_block(model, a, b, groups, bank=seed % 2, a_base=rng.randrange(256), b_base=rng.randrange(256))
    assert drain(model) == reference(a, b)


def test_accumulates_across_computes():
    rng = random.Random(11)
    model = mxu.Mxu()
    expected = None
    for block in range(3):
        a = sparse_a(rng, 16)
        b = dense_b(rng, 16)
        run_block(model, a, b, 16, bank=block % 2)
        expected = reference(a, b, expected)
    assert drain(model) == expected
    assert drain(model) == [[0] * COLUMNS for _ in range(8)]


def test_equal_indices_computed_as_written():
    rng = random.Random(5)
    b = dense_b(rng, 1)
    groups = [(rng.randint(-128, 127), rng.randint(-128, 127), index % 4, index % 4) for index in range(8)]
    model = mxu.Mxu()
    model.command(mxu.encode(LOAD_A, count=1))
    model.load(mxu.a_beat(groups))
    model.command(mxu.encode(LOAD_B, count=1))
    model.load(mxu.b_beat(b))
    model.command(mxu.encode(COMPUTE, count=1))
    c = drain(model)
    for row, (v0, v1, i0, _) in enumerate(groups):
        assert c[row] == [((v0 + v1) * b[i0][column]) & MASK32 for column in range(COLUMNS)]


def test_accumulator_wraps():
    b = [[-128] * COLUMNS] + [[0] * COLUMNS for _ in range(3)]
    a = [[-128, 0, 0, 0] for _ in range(8)]
    a[1] = [127, 0, 0, 0]
    start = [[0xFFFF_C000 + row] * COLUMNS for row in range(8)]
    start[1] = [0x0000_1000] * COLUMNS

    model = mxu.Mxu()
    model.c = [list(row) for row in start]
    run_block(model, a, b, 1)
    c = drain(model)
    assert c == reference(a, b, start)
    assert c[0][0] == (0xFFFF_C000 + 16384) & MASK32 == 0
    assert c[1][0] == 0x1000 - 16256 + (1 << 32)

    model.c = [[0x7FFF_FFFF] * COLUMNS for _ in range(8)]
    run_block(model, a, b, 1)
    assert drain(model)[0][0] == 0x8000_3FFF


# ADDRESSES AND ORDER

def test_group_addresses_wrap():
    rng = random.Random(21)
    groups = 12
    a = sparse_a(rng, groups)
    b = dense_b(rng, groups)
    model = mxu.Mxu()
    run_block(model, a, b, groups, bank=1, a_base=250, b_base=251)
    assert model.a_banks[1][255] is not None and model.a_banks[1][5] is not None
    assert model.a_banks[1][6] is None and model.b_bank[6] is not None and model.b_bank[7] is None
    assert drain(model) == reference(a, b)

    # a compute that starts inside the block and runs over the end of the bank
    model.command(mxu.encode(COMPUTE, bank=1, base=254, b_base=255, count=4))
    shifted = [row[4 * 4:4 * 8] for row in a]
    assert drain(model) == reference(shifted, b[4 * 4:4 * 8])


def test_full_count_covers_every_group():
    rng = random.Random(22)
    a = sparse_a(rng, 256)
    b = dense_b(rng, 256)
    model = mxu.Mxu()
    run_block(model, a, b, 256, a_base=100, b_base=200)
    model.command(mxu.encode(DRAIN))
    for _ in range(2 * COLUMNS):
        model.take_drain_beat()
    model.command(mxu.encode(COMPUTE, base=0, b_base=101, count=256))
    # address 0 of A holds group 156 of the block, address 101 of B group 157
    rotated_a = [row[4 * 156:] + row[:4 * 156] for row in a]
    rotated_b = b[4 * 157:] + b[:4 * 157]
    assert drain(model) == reference(rotated_a, rotated_b)


def test_drain_order_and_layout():
    model = mxu.Mxu()
    model.c = [[(row << 8) | column for column in range(COLUMNS)] for row in range(8)]
    model.command(mxu.encode(DRAIN))
    beats = [model.take_drain_beat() for _ in range(2 * COLUMNS)]
    assert beats[0] == (0x000F) | (0x010F << 32) | (0x020F << 64) | (0x030F << 96)
    assert beats[1] == (0x040F) | (0x050F << 32) | (0x060F << 64) | (0x070F << 96)
    assert beats[31] == (0x0400) | (0x0500 << 32) | (0x0600 << 64) | (0x0700 << 96)
    assert model.c == [[0] * COLUMNS for _ in range(8)]
    with pytest.raises(mxu.PortError):
        model.take_drain_beat()


def test_beats_go_to_oldest_load():
    rng = random.Random(31)
    a0 = sparse_a(rng, 2)
    a1 = sparse_a(rng, 3)
    b = dense_b(rng, 2)
    model = mxu.Mxu()
    model.command(mxu.encode(LOAD_A, bank=0, count=2))
    model.command(mxu.encode(LOAD_B, count=2))
    model.command(mxu.encode(LOAD_A, bank=1, base=10, count=3))
    for beat in a_beats(a0, 2) + b_beats(b, 2) + a_beats(a1, 3):
        assert model.load_ready()
        model.load(beat)
    assert not model.load_ready()
    with pytest.raises(mxu.PortError):
        model.load(0)
    assert model.a_banks[0][0] == mxu.a_groups(a_beats(a0, 2)[0])
    assert model.a_banks[1][12] == mxu.a_groups(a_beats(a1, 3)[2])
    assert model.b_bank[1] == b[4:8]


def test_load_behind_compute_keeps_old_contents():
    rng = random.Random(41)
    old_a = sparse_a(rng, 4)
    new_a = sparse_a(rng, 4)
    b = dense_b(rng, 4)
    model = mxu.Mxu()
    run_block(model, old_a, b, 4)
    model.command(mxu.encode(LOAD_A, bank=0, count=4))
    model.command(mxu.encode(DRAIN))
    # the drain waits for nothing on the load engine
    assert model.drain_offered() == 2 * COLUMNS
    assert unpack_drain([model.take_drain_beat() for _ in range(2 * COLUMNS)]) == reference(old_a, b)
    model.command(mxu.encode(COMPUTE, bank=0, count=4))
    assert model.groups == 4
    for beat in a_beats(new_a, 4):
        model.load(beat)
    assert model.groups == 8
    assert drain(model) == reference(new_a, b)


def test_compute_on_other_bank_does_not_wait():
    rng = random.Random(42)
    a = sparse_a(rng, 2)
    b = dense_b(rng, 2)
    model = mxu.Mxu()
    run_block(model, a, b, 2, bank=1)
    model.command(mxu.encode(DRAIN))
    for _ in range(2 * COLUMNS):
        model.take_drain_beat()
    model.command(mxu.encode(LOAD_A, bank=0, count=2))
    model.command(mxu.encode(COMPUTE, bank=1, count=2))
    assert model.groups == 4
    assert drain(model) == reference(a, b)


# RESERVED OPCODES AND REGISTERS

@pytest.mark.parametrize("opcode", [0, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15])
def test_reserved_opcode_dropped_and_flagged(opcode):
    rng = random.Random(opcode)
    a = sparse_a(rng, 2)
    b = dense_b(rng, 2)
    model = mxu.Mxu()
    run_block(model, a, b, 2)
    assert model.read_register(mxu.ADDR_ERROR) == 0
    word = (opcode << 60) | rng.getrandbits(60)
    assert model.command(word).kind is mxu.RESERVED
    assert model.read_register(mxu.ADDR_ERROR) == 1
    assert model.read_register(mxu.ADDR_COMMANDS) == 4
    assert not model.load_ready()
    assert model.drain_offered() == 0
    assert drain(model) == reference(a, b)

    model.write_register(mxu.ADDR_ERROR, 0xFFFF_FFFE)
    assert model.read_register(mxu.ADDR_ERROR) == 1
    model.write_register(mxu.ADDR_ERROR, 1)
    assert model.read_register(mxu.ADDR_ERROR) == 0


def test_register_map():
    model = mxu.Mxu()
    id_value = 0x4D58_0000 | (mxu.read_metal_revision() << 8) | COLUMNS
    assert model.read_register(0x00) == id_value
    assert model.read_register(0x01) == 0
    model.write_register(0x01, 0xDEAD_BEEF)
    assert model.read_register(0x01) == 0xDEAD_BEEF
    assert model.read_register(mxu.ADDR_STATUS) == 0
    for address in (0x00, 0x02, 0x04, 0x05):
        model.write_register(address, 0x1234_5678)
    assert model.read_register(0x00) == id_value
    assert model.read_register(mxu.ADDR_GROUPS) == 0
    assert model.read_register(mxu.ADDR_COMMANDS) == 0
    for address in range(0x06, 0x40):
        model.write_register(address, MASK32)
        assert model.read_register(address) == 0


# EMPTY DRAIN

def drained(model):
    model.command(mxu.encode(DRAIN))
    for _ in range(2 * COLUMNS):
        model.take_drain_beat()


def error(model):
    return model.read_register(mxu.ADDR_ERROR)


def computed_model(seed=61):
    rng = random.Random(seed)
    model = mxu.Mxu(metal_revision=1)
    run_block(model, sparse_a(rng, 2), dense_b(rng, 2), 2)
    return model


def test_drain_after_reset_sets_empty_drain():
    model = mxu.Mxu(metal_revision=1)
    drained(model)
    assert error(model) == mxu.ERROR_EMPTY_DRAIN


def test_drain_after_drain_sets_empty_drain():
    model = computed_model()
    drained(model)
    assert error(model) == 0
    drained(model)
    assert error(model) == mxu.ERROR_EMPTY_DRAIN


def test_drain_behind_queued_compute_does_not_set():
    model = computed_model()
    drained(model)
    model.command(mxu.encode(LOAD_A, bank=1, count=2))
    model.command(mxu.encode(COMPUTE, bank=1, count=2))
    model.command(mxu.encode(DRAIN))
    assert model.drain_offered() == 0
    assert error(model) == 0
    model.load(0)
    model.load(0)
    assert model.drain_offered() == 2 * COLUMNS
    assert error(model) == 0


def test_drain_behind_queued_drain_sets_when_taken():
    model = computed_model()
    model.command(mxu.encode(LOAD_A, bank=0, count=1))
    model.command(mxu.encode(COMPUTE, bank=0, count=1))
    model.command(mxu.encode(DRAIN))
    model.command(mxu.encode(DRAIN))
    assert error(model) == 0
    model.load(0)
    assert error(model) == mxu.ERROR_EMPTY_DRAIN


def test_loads_and_dropped_commands_are_no_compute():
    model = computed_model()
    drained(model)
    model.command(mxu.encode(LOAD_B, count=1))
    model.load(0)
    model.command(0xF << 60)
    assert error(model) == mxu.ERROR_RESERVED
    drained(model)
    assert error(model) == mxu.ERROR_RESERVED | mxu.ERROR_EMPTY_DRAIN


@pytest.mark.parametrize("value, left", [
    (0x0, 0x3), (0xFFFF_FFFC, 0x3), (0x1, 0x2), (0x2, 0x1), (0x3, 0x0), (MASK32, 0x0),
])
def test_error_bits_clear_alone(value, left):
    model = mxu.Mxu(metal_revision=1)
    model.command(0)
    drained(model)
    assert error(model) == 0x3
    for address in (mxu.ADDR_SCRATCH, mxu.ADDR_STATUS, mxu.ADDR_GROUPS, mxu.ADDR_COMMANDS):
        model.write_register(address, MASK32)
    assert error(model) == 0x3
    model.write_register(mxu.ADDR_ERROR, value)
    assert error(model) == left


def test_compute_reset_clears_empty_drain_and_compute_record():
    model = computed_model()
    drained(model)
    drained(model)
    model.command(mxu.encode(COMPUTE, count=1))
    assert error(model) == mxu.ERROR_EMPTY_DRAIN
    model.reset_compute()
    assert error(model) == 0
    drained(model)
    assert error(model) == mxu.ERROR_EMPTY_DRAIN


def test_register_reset_keeps_empty_drain():
    model = mxu.Mxu(metal_revision=1)
    drained(model)
    model.reset_register()
    assert error(model) == mxu.ERROR_EMPTY_DRAIN


def test_no_empty_drain_at_revision_0():
    model = mxu.Mxu(metal_revision=0)
    drained(model)
    drained(model)
    assert error(model) == 0
    model.write_register(mxu.ADDR_ERROR, 0x2)
    assert error(model) == 0


# RELEASE PACKAGE

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mxu_release_pkg.sv"


def package_with(tmp_path, literal):
    text = re.sub(r"(METAL_REVISION\s*=\s*)[^;]*;", lambda match: match.group(1) + literal + ";",
                  PACKAGE.read_text())
    path = tmp_path / "mxu_release_pkg.sv"
    path.write_text(text)
    return path


def test_revision_from_rtl_package():
    assert mxu.RELEASE_PACKAGE == PACKAGE
    assert mxu.METAL_REVISION == mxu.read_metal_revision(PACKAGE)
    assert mxu.Mxu(metal_revision=0).read_register(mxu.ADDR_ID) == 0x4D58_0010


def test_release_revision_and_id():
    # Release 1.5 at 1.0 GHz: base-layer revision 3, metal revision 0
    assert mxu.METAL_REVISION == 0x30
    assert mxu.base_revision(mxu.METAL_REVISION) == 3
    assert mxu.metal_fix(mxu.METAL_REVISION) == 0
    model = mxu.Mxu()
    assert model.read_register(mxu.ADDR_ID) == 0x4D58_3010
    drained(model)
    assert error(model) == mxu.ERROR_EMPTY_DRAIN


def test_grade_revision_and_id():
    # Release 1.5 in the 1.2 GHz grade: base-layer revision 4, metal revision 0
    assert mxu.METAL_REVISION_1G2 == 0x40
    assert mxu.read_metal_revision(PACKAGE, defines=mxu.GRADE_1G2.defines) == 0x40
    assert mxu.base_revision(mxu.METAL_REVISION_1G2) == 4
    assert mxu.metal_fix(mxu.METAL_REVISION_1G2) == 0
    model = mxu.Mxu(grade=mxu.GRADE_1G2)
    assert model.read_register(mxu.ADDR_ID) == 0x4D58_4010
    drained(model)
    assert error(model) == mxu.ERROR_EMPTY_DRAIN


def test_grade_define_selects_revision(tmp_path):
    text = "\n".join([
        "package mxu_release_pkg;",
        "`ifdef MXU_GRADE_1G2",
        "  localparam logic [7:0] METAL_REVISION = 8'h20;",
        "`elsif MXU_OTHER",
        "  localparam logic [7:0] METAL_REVISION = 8'h30;",
        "`else",
        "`ifndef MXU_NESTED",
        "  localparam logic [7:0] METAL_REVISION = 8'h10;",
        "`endif",
        "`endif",
        "endpackage",
    ])
    path = tmp_path / "grades.sv"
    path.write_text(text)
    assert mxu.read_metal_revision(path) == 0x10
    assert mxu.read_metal_revision(path, defines=("MXU_GRADE_1G2",)) == 0x20
    assert mxu.read_metal_revision(path, defines=("MXU_GRADE_1G2", "MXU_OTHER")) == 0x20
    assert mxu.read_metal_revision(path, defines=("MXU_OTHER",)) == 0x30
    with pytest.raises(mxu.ReleasePackageError):
        mxu.read_metal_revision(path, defines=("MXU_NESTED",))


@pytest.mark.parametrize("lines", [
    ["`ifdef MXU_GRADE_1G2", "localparam logic [7:0] METAL_REVISION = 8'h20;"],
    ["localparam logic [7:0] METAL_REVISION = 8'h20;", "`endif"],
    ["`else", "localparam logic [7:0] METAL_REVISION = 8'h20;"],
    ["`ifdef", "localparam logic [7:0] METAL_REVISION = 8'h20;", "`endif"],
])
def test_unbalanced_conditionals(tmp_path, lines):
    path = tmp_path / "unbalanced.sv"
    path.write_text("\n".join(lines))
    with pytest.raises(mxu.ReleasePackageError):
        mxu.read_metal_revision(path)


@pytest.mark.parametrize("revision, release_id, base, metal", [
    (0x00, 0x4D58_0010, 0, 0), (0x01, 0x4D58_0110, 0, 1), (0x10, 0x4D58_1010, 1, 0), (0x11, 0x4D58_1110, 1, 1),
    (0x20, 0x4D58_2010, 2, 0), (0x30, 0x4D58_3010, 3, 0), (0x40, 0x4D58_4010, 4, 0),
])
def test_revision_nibbles(revision, release_id, base, metal):
    assert mxu.base_revision(revision) == base
    assert mxu.metal_fix(revision) == metal
    assert mxu.Mxu(metal_revision=revision).read_register(mxu.ADDR_ID) == release_id


@pytest.mark.parametrize("revision", [0x01, 0x10, 0x11, 0x20, 0x30, 0x40])
def test_empty_drain_from_release_1_2_on(revision):
    model = mxu.Mxu(metal_revision=revision)
    drained(model)
    assert error(model) == mxu.ERROR_EMPTY_DRAIN


@pytest.mark.parametrize("literal, value", [
    ("8'h01", 0x01), ("8'hA5", 0xA5), ("8'hff", 0xFF), ("8'd200", 200), ("8'b1000_0001", 0x81),
])
def test_revision_follows_package(tmp_path, literal, value):
    assert mxu.read_metal_revision(package_with(tmp_path, literal)) == value
    id_value = mxu.Mxu(metal_revision=value).read_register(mxu.ADDR_ID)
    assert id_value == 0x4D58_0000 | (value << 8) | COLUMNS


@pytest.mark.parametrize("literal", ["8'hZZ", "8'h1FF", "9'h01", "8'h", "REVISION_NEXT"])
def test_package_value_unreadable(tmp_path, literal):
    with pytest.raises(mxu.ReleasePackageError):
        mxu.read_metal_revision(package_with(tmp_path, literal))


def test_package_unreadable(tmp_path):
    with pytest.raises(mxu.ReleasePackageError):
        mxu.read_metal_revision(tmp_path / "missing.sv")
    (tmp_path / "empty.sv").write_text("package mxu_release_pkg;\nendpackage\n")
    with pytest.raises(mxu.ReleasePackageError):
        mxu.read_metal_revision(tmp_path / "empty.sv")
    (tmp_path / "twice.sv").write_text(PACKAGE.read_text() + PACKAGE.read_text())
    with pytest.raises(mxu.ReleasePackageError):
        mxu.read_metal_revision(tmp_path / "twice.sv")
    (tmp_path / "binary.sv").write_bytes(bytes(range(128, 256)))
    with pytest.raises(mxu.ReleasePackageError):
        mxu.read_metal_revision(tmp_path / "binary.sv")


def test_status_at_rest_only():
    model = mxu.Mxu()
    model.command(mxu.encode(LOAD_B, count=2))
    assert model.read_register(mxu.ADDR_STATUS) is None
    model.load(0)
    model.load(0)
    assert model.read_register(mxu.ADDR_STATUS) == 0


def test_counters():
    model = mxu.Mxu()
    model.command(mxu.encode(LOAD_A, count=3))
    for _ in range(3):
        model.load(0)
    model.command(mxu.encode(LOAD_B, count=3))
    for _ in range(3):
        model.load(0)
    model.command(mxu.encode(COMPUTE, count=3))
    model.command(mxu.encode(COMPUTE, base=1, count=2))
    model.command(0xF << 60)
    assert model.read_register(mxu.ADDR_GROUPS) == 5
    assert model.read_register(mxu.ADDR_COMMANDS) == 5
    model.groups = MASK32
    model.commands = MASK32
    model.command(mxu.encode(COMPUTE, count=1))
    assert model.read_register(mxu.ADDR_GROUPS) == 0
    assert model.read_register(mxu.ADDR_COMMANDS) == 0


# RESETS

def test_compute_reset():
    rng = random.Random(51)
    a = sparse_a(rng, 4)
    b = dense_b(rng, 4)
    model = mxu.Mxu()
    model.write_register(mxu.ADDR_SCRATCH, 0x55)
    run_block(model, a, b, 4)
    model.command(0)
    model.command(mxu.encode(DRAIN))
    model.command(mxu.encode(LOAD_A, bank=1, count=8))
    model.load(0)
    model.reset_compute()

    assert model.drain_offered() == 0
    assert not model.load_ready()
    assert model.c == [[0] * COLUMNS for _ in range(8)]
    for address, value in ((0x01, 0x55), (0x02, 0), (0x03, 0), (0x04, 0), (0x05, 0)):
        assert model.read_register(address) == value
    with pytest.raises(mxu.UndefinedBank):
        model.command(mxu.encode(COMPUTE, count=1))


def test_register_reset():
    model = mxu.Mxu()
    model.write_register(mxu.ADDR_SCRATCH, 0x55)
    model.command(0)
    model.reset_register()
    assert model.read_register(mxu.ADDR_SCRATCH) == 0
    assert model.read_register(mxu.ADDR_ERROR) == 1
    assert model.read_register(mxu.ADDR_COMMANDS) == 1


# SLOT TIMING

def decoded(*words):
    return [mxu.decode(word) for word in words]


def test_grade_latency():
    assert mxu.GRADE_1G0.group_to_acc == 6
    assert mxu.GRADE_1G2.group_to_acc == mxu.GRADE_1G0.group_to_acc + 1
    for grade in mxu.GRADES:
        assert grade.shift_to_acc == grade.group_to_acc
        assert grade.group_to_acc <= mxu.LATENCY_LIMIT


@pytest.mark.parametrize("grade", mxu.GRADES, ids=lambda grade: grade.name)
def test_ping_pong_has_no_idle_slot(grade):
    words = [mxu.encode(LOAD_B, count=256), mxu.encode(LOAD_A, bank=0, count=256)]
    for block in range(6):
        words.append(mxu.encode(COMPUTE, bank=block % 2, count=256))
        words.append(mxu.encode(LOAD_A, bank=(block + 1) % 2, count=256))
    timings = mxu.schedule(decoded(*words), grade=grade)
    assert mxu.idle_slots(timings) == [0] * 5


@pytest.mark.parametrize("grade", mxu.GRADES, ids=lambda grade: grade.name)
def test_b_reload_costs_256_slots(grade):
    timings = mxu.schedule(decoded(
        mxu.encode(LOAD_A, count=256), mxu.encode(LOAD_B, count=256),
        mxu.encode(COMPUTE, count=256), mxu.encode(LOAD_B, count=256), mxu.encode(COMPUTE, count=256)),
        grade=grade)
    assert mxu.idle_slots(timings) == [256]


@pytest.mark.parametrize("grade", mxu.GRADES, ids=lambda grade: grade.name)
def test_drain_costs_32_shift_slots(grade):
    timings = mxu.schedule(decoded(
        mxu.encode(LOAD_A, count=256), mxu.encode(LOAD_B, count=256),
        mxu.encode(COMPUTE, count=256), mxu.encode(DRAIN), mxu.encode(COMPUTE, count=256)), grade=grade)
    assert mxu.idle_slots(timings) == [32]
    first, drain_timing, second = [t for t in timings if t.command.kind in (COMPUTE, DRAIN)]
    assert (drain_timing.first, drain_timing.last) == (first.last + 1, second.first - 1)


def test_unequal_latencies_cost_slots():
    # A shift that reached the accumulators later than a group would hold
    # back the next COMPUTE, which the grades avoid by equal latencies.
    skewed = mxu.Grade("skewed", (), 1.0, 6, 8)
    timings = mxu.schedule(decoded(
        mxu.encode(LOAD_A, count=256), mxu.encode(LOAD_B, count=256),
        mxu.encode(COMPUTE, count=256), mxu.encode(DRAIN), mxu.encode(COMPUTE, count=256)), grade=skewed)
    assert mxu.idle_slots(timings) == [34]


@pytest.mark.parametrize("grade", mxu.GRADES, ids=lambda grade: grade.name)
def test_load_behind_drain_overlaps_it(grade):
    words = [mxu.encode(LOAD_B, count=256)]
    for block in range(4):
        words.append(mxu.encode(LOAD_A, bank=block % 2, count=256))
        words.append(mxu.encode(COMPUTE, bank=block % 2, count=256))
        words.append(mxu.encode(DRAIN))
    timings = mxu.schedule(decoded(*words), grade=grade)
    assert mxu.idle_slots(timings) == [32, 32, 32]
    for earlier, later in zip(timings, timings[1:]):
        if earlier.command.kind == DRAIN and later.command.kind == LOAD_A:
            assert later.first <= earlier.last


def test_port_check_catches_a_collision():
    compute = mxu.Timing(mxu.decode(mxu.encode(COMPUTE, count=4)), first=10, last=13)
    load = mxu.Timing(mxu.decode(mxu.encode(LOAD_A, count=4)), first=13, last=16)
    with pytest.raises(AssertionError):
        mxu.check_ports([compute, load])
