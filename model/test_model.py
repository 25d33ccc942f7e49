import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_expect  # noqa: E402
import rce_model as model  # noqa: E402
from rce_model import PeerEntry, filter_header, make_header, make_post, make_return  # noqa: E402


def engine_with(ctx=1, slice_index=0, conn=5, base=0x100):
    engine = model.Engine()
    engine.set_context(ctx, 1, slice_index)
    engine.open(conn, base)
    return engine


def status_of(word):
    return model.decode_result(word)["status"]


# duplicate filter

def test_window_advance():
    status, entry = filter_header(PeerEntry(0b0110, 10, 0, 1), 10)
    assert status is None
    assert (entry.base, entry.window) == (13, 0)

    status, entry = filter_header(PeerEntry(0, 10, 0, 1), 12)
    assert status is None
    assert (entry.base, entry.window) == (10, 0b100)


def test_window_full_shift():
    status, entry = filter_header(PeerEntry(0xFFFFFFFE, 5, 0, 1), 5)
    assert status is None
    assert (entry.base, entry.window) == (37, 0)


def test_sequence_wrap():
    entry = PeerEntry(0, 0xFFFFFE, 0, 1)
    assert filter_header(entry, 0x00001D)[0] is None
    assert filter_header(entry, 0x00001E)[0] == model.OUT_OF_WINDOW
    assert filter_header(entry, 0xFFFFFD)[0] == model.DUPLICATE
    assert filter_header(entry, (0xFFFFFE + (1 << 23)) & 0xFFFFFF)[0] == model.DUPLICATE
    assert filter_header(entry, (0xFFFFFE + (1 << 23) - 1) & 0xFFFFFF)[0] == model.OUT_OF_WINDOW


def test_duplicate_count_saturates():
    status, entry = filter_header(PeerEntry(0, 10, 127, 1), 9)
    assert status == model.DUPLICATE
    assert entry.count == 127


# match array

def test_masks():
    assert model.tag_matches(0x123456, 0x0000FF, 0x1234AB)
    assert not model.tag_matches(0x123456, 0x0000FF, 0x1235AB)
    assert model.tag_matches(0x000000, 0xFFFFFF, 0xABCDEF)


def test_oldest_wins_and_context_must_agree():
    engine = engine_with()
    engine.command(0, make_post(2, 0x55, 0, 0x99))
    engine.command(1, make_post(1, 0x50, 0x0F, 0xAA))
    engine.command(2, make_post(1, 0x55, 0, 0xBB))
    first = engine.header(5, make_header(5, 0x100, 0x55, 1))
    second = engine.header(6, make_header(5, 0x101, 0x55, 1))
    assert model.decode_result(first)["buffer"] == (1 << 40) | 0xAA
    assert model.decode_result(second)["buffer"] == (1 << 40) | 0xBB


def test_command_seen_from_next_edge():
    engine = engine_with()
    engine.command(3, make_post(1, 0x7, 0, 0x1))
    assert status_of(engine.header(3, make_header(5, 0x100, 0x7, 1))) == model.NO_BUFFER
    assert status_of(engine.header(4, make_header(5, 0x100, 0x7, 1))) == model.MATCHED


def test_no_buffer_leaves_entry():
    engine = engine_with()
    before = engine.peers[5].pack()
    assert status_of(engine.header(0, make_header(5, 0x101, 0x7, 1))) == model.NO_BUFFER
    assert engine.peers[5].pack() == before
    engine.command(1, make_return(1, 0x33))
    result = engine.header(2, make_header(5, 0x101, 0x7, 1))
    assert model.decode_result(result)["buffer"] == (0x7 << 16) | 0x33
    assert engine.peers[5].window == 0b10


def test_posts_beyond_credits_dropped():
    engine = engine_with()
    for cycle in range(model.POST_CREDITS + 1):
        engine.command(cycle, make_post(1, 0x1, 0, cycle))
    engine.finish()
    assert engine.counters["POSTS_DROPPED"] == 1
    assert len(engine.slices[0].valid) == model.MATCH_DEPTH
    assert len(engine.slices[0].pending) == 2


def test_queued_post_order_is_free():
    engine = engine_with()
    depth = model.MATCH_DEPTH
    for cycle in range(depth):
        engine.command(cycle, make_post(1, 0x1, 0, cycle))
    engine.command(depth, make_post(1, 0x2, 0, 0x200))
    engine.header(40, make_header(5, 0x100, 0x1, 1))
    with pytest.raises(model.OrderIsFree):
        engine.header(45, make_header(5, 0x101, 0x2, 1))
    later = engine_with()
    for cycle in range(depth):
        later.command(cycle, make_post(1, 0x1, 0, cycle))
    later.command(depth, make_post(1, 0x2, 0, 0x200))
    later.header(40, make_header(5, 0x100, 0x1, 1))
    result = later.header(40 + model.QUEUED_POST_EDGES, make_header(5, 0x101, 0x2, 1))
    assert model.decode_result(result)["buffer"] == (1 << 40) | 0x200


# header checks

def test_parity_lanes():
    word = make_header(5, 0x100, 0x7, 1, 3, 0x55, 0x3_0000_0001)
    engine = engine_with()
    for bit in range(128):
        corrupted = word ^ (1 << bit)
        assert model.header_parity(corrupted) != model.get_field(corrupted, model.HDR_PARITY)
    assert status_of(engine.header(0, word ^ (1 << 100))) == model.HEADER_ERROR
    assert model.header_parity(word ^ 0b11) == model.header_parity(word)


def test_check_priority():
    engine = engine_with()
    engine.set_context(2, 0, 0)
    engine.set_context(3, 1, 1)
    assert status_of(engine.header(0, make_header(5, 0, 0, 2) ^ (1 << 127))) == model.HEADER_ERROR
    assert status_of(engine.header(1, make_header(2048, 0, 0, 2))) == model.NO_CONTEXT
    assert status_of(engine.header(2, make_header(6, 0, 0, 3))) == model.MISROUTED
    assert status_of(engine.header(3, make_header(6, 0, 0, 1))) == model.CLOSED


# configuration ops among headers

def test_ops_keep_window_moved_by_headers():
    engine = engine_with()
    engine.command(0, make_return(1, 0x10))
    engine.command(1, make_return(1, 0x11))
    engine.header(2, make_header(5, 0x100, 0x1, 1))
    engine.header(3, make_header(5, 0x0FF, 0x1, 1))
    read = PeerEntry.unpack(engine.peer_op(4, 5, model.OP_READ))
    assert (read.base, read.count) == (0x101, 1)
    engine.header(5, make_header(5, 0x101, 0x1, 1))
    cleared = PeerEntry.unpack(engine.peer_op(6, 5, model.OP_CLEAR_COUNT))
    assert (cleared.base, cleared.count, cleared.open) == (0x102, 0, 1)
    engine.peer_op(7, 5, model.OP_CLOSE)
    assert status_of(engine.header(8, make_header(5, 0x102, 0x1, 1))) == model.CLOSED
    assert PeerEntry.unpack(engine.peer_op(9, 5, model.OP_OPEN, 0x200)) == PeerEntry(0, 0x200, 0, 1)


def test_axi_reset_flushes_and_disables():
    engine = engine_with()
    engine.command(0, make_post(1, 0x1, 0, 0x1))
    engine.axi_reset()
    assert engine.slices[0].valid == []
    assert status_of(engine.header(2, make_header(5, 0x100, 0x1, 1))) == model.NO_CONTEXT
    assert engine.context_slice[1] == 0 and engine.epoch == 1


# directed cases

CASES = sorted((gen_expect.ROOT / "tests" / "cases").glob("*.case"))


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_expect_files_current(path):
    lines = gen_expect.run_case(*gen_expect.parse_case(path))
    committed = path.with_suffix(".expect").read_text().splitlines()[1:]
    assert gen_expect.differences(committed, lines) == []


def test_wrong_expectation_detected():
    path = CASES[0]
    lines = gen_expect.run_case(*gen_expect.parse_case(path))
    wrong = list(lines)
    word = int(wrong[0].split()[1], 16) ^ (1 << 70)
    wrong[0] = f"res {word:028x}"
    assert len(gen_expect.differences(wrong, lines)) == 1


def test_unparsed_line_fails(tmp_path, monkeypatch):
    case = tmp_path / "bad.case"
    case.write_text("ctx 1 1 0\nhdr 0 1234\n")
    monkeypatch.setattr(sys, "argv", ["gen_expect.py", str(case)])
    assert gen_expect.main() == 1
    assert not case.with_suffix(".expect").exists()
