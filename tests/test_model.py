import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
from isq_model import (  # noqa: E402
    DECERR, ENTRIES, FREE_DEPTH, ID_VALUE, OKAY, REG_BIST_CTRL, REG_COUNTER_CLEAR, REG_ID, REG_ISSUED, REG_QLIMIT,
    REG_STATUS, SLVERR, Issue, Registers, Rename, Uop, xbus_step,
)


def alu(dst=None, src1=None, src2=None, flags_wr=0, flags_rd=0, fast=True, branch=False):
    return Uop(dst_reg=dst or 0, dst_en=dst is not None, flag_wr=flags_wr, src1_reg=src1 or 0,
               src1_en=src1 is not None, src2_reg=src2 or 0, src2_en=src2 is not None, flag_rd=flags_rd,
               fast=fast, branch=branch)


# RESET STATE
def test_reset_map_and_free_list():
    model = Rename()
    assert model.map == list(range(16)) + [0, 0, 0]
    assert model.free_list.count == FREE_DEPTH
    assert model.free_list.contents() == list(range(16, 240))


# RENAME
def test_bypass_inside_group_and_map_for_next_group():
    model = Rename()
    group = model.rename_group([1, 2, 3, 4], [alu(1, 2), alu(3, 1), None, alu(4, 3, 1)])
    assert group[0].issue.dst_tag == 16 and group[0].issue.src1_tag == 2
    assert group[1].issue.src1_tag == 16 and group[1].issue.dst_tag == 17
    assert group[2] is None
    assert group[3].issue.src1_tag == 17 and group[3].issue.src2_tag == 16 and group[3].issue.dst_tag == 18
    assert group[3].producers[:2] == [2, 1]
    following = model.rename(5, 0, alu(5, 1, 3))
    assert (following.issue.src1_tag, following.issue.src2_tag) == (16, 17)


def test_flag_groups_with_different_last_writers():
    model = Rename()
    model.rename(1, 0, alu(1, 0, None, flags_wr=1))
    model.rename(2, 1, alu(2, 0, None, flags_wr=2))
    model.rename(3, 2, alu(None, 0, None, flags_wr=4))
    reader = model.rename(4, 3, alu(None, None, None, flags_rd=7))
    assert (reader.issue.cf_tag, reader.issue.of_tag, reader.issue.szap_tag) == (16, 17, 18)
    partial = model.rename(5, 0, alu(None, None, None, flags_rd=2))
    assert (partial.issue.cf_tag, partial.issue.of_tag, partial.issue.szap_tag) == (0, 17, 0)


def test_unread_sources_and_non_writers_give_tag_zero():
    model = Rename()
    renamed = model.rename(1, 0, alu(None, 5, None))
    assert renamed.issue.dst_tag == 0 and renamed.popped is None
    assert renamed.issue.src2_tag == 0 and renamed.issue.cf_tag == 0
    assert model.free_list.count == FREE_DEPTH


# FREE LIST
def test_free_list_order_after_drain_and_retire():
    model = Rename()
    freed = []
    for uid in range(FREE_DEPTH):
        freed += model.commit(model.rename(uid + 1, 0, alu(1 + uid % 15)))
    assert model.free_list.count == 0
    with pytest.raises(RuntimeError):
        model.free_list.tag_at(model.free_list.head)
    model.retire(freed[:2])
    assert model.rename(500, 0, alu(0)).issue.dst_tag == freed[0]
    assert model.rename(501, 0, alu(0)).issue.dst_tag == freed[1]
    with pytest.raises(RuntimeError):
        model.rename(502, 0, alu(0))


def test_retire_of_free_tag_is_refused():
    model = Rename()
    with pytest.raises(RuntimeError):
        model.retire([20])
    with pytest.raises(RuntimeError):
        model.retire([3])


def test_shared_flag_tag_frees_when_every_mapping_is_overwritten():
    model = Rename()
    writer = model.rename(1, 0, alu(1, 0, None, flags_wr=7))
    assert model.commit(writer) == [1]
    only_reg = model.rename(2, 0, alu(1, 0))
    assert model.commit(only_reg) == []
    flags = model.rename(3, 0, alu(None, 0, None, flags_wr=7))
    assert model.commit(flags) == [writer.issue.dst_tag]


def test_reset_tag_zero_frees_after_register_and_flags():
    model = Rename()
    first = model.rename(1, 0, alu(0))
    assert model.commit(first) == []
    second = model.rename(2, 0, alu(None, None, None, flags_wr=7))
    assert model.commit(second) == [0]


# CHECKPOINTS AND RECOVERY
def test_recovery_restores_map_and_head_and_reuses_number():
    model = Rename()
    before = model.rename(1, 0, alu(1, 0, None, flags_wr=1))
    branch = model.rename(2, 1, alu(None, None, None, flags_rd=1, branch=True))
    assert branch.issue.branch and branch.issue.ckpt == 0
    head = model.free_list.head
    model.rename(3, 2, alu(1, 1, None, flags_wr=7))
    model.rename(4, 3, alu(2, 1))
    assert model.recover(0)
    assert model.free_list.head == head
    assert model.map[1] == before.issue.dst_tag and model.map[16] == before.issue.dst_tag
    again = model.rename(5, 0, alu(3, 1))
    assert again.issue.dst_tag == 17 and again.issue.src1_tag == before.issue.dst_tag
    assert model.rename(6, 1, alu(branch=True)).issue.ckpt == 0


def test_recovery_of_dead_checkpoint_is_ignored():
    model = Rename()
    model.rename(1, 0, alu(branch=True))
    model.release(0)
    map_before = list(model.map)
    assert not model.recover(0)
    assert model.map == map_before


def test_checkpoints_free_in_order():
    model = Rename()
    for uid in range(3):
        model.rename(uid + 1, uid, alu(branch=True))
    assert model.release(1) == []
    assert model.checkpoints.free == 29
    assert model.release(0) == [0, 1]
    assert model.checkpoints.free == 31


def test_thirty_two_live_checkpoints_is_the_limit():
    model = Rename()
    for uid in range(32):
        model.rename(uid + 1, 0, alu(branch=True))
    with pytest.raises(RuntimeError):
        model.rename(40, 0, alu(branch=True))


def test_four_branch_group_takes_consecutive_numbers():
    model = Rename()
    group = model.rename_group([1, 2, 3, 4], [alu(branch=True)] * 4)
    assert [renamed.issue.ckpt for renamed in group] == [0, 1, 2, 3]


# FORMATS
def test_issue_fields_sit_at_their_bits():
    word = Issue(dst_tag=0xA5, dst_en=True, flag_wr=5, branch=True, ckpt=19, src1_tag=1, src2_tag=2, cf_tag=3,
                 of_tag=4, szap_tag=5, ctrl=0xABCDE, imm=0xDEADBEEF).encode()
    assert word & 0xFF == 0xA5
    assert word >> 8 & 1 == 1 and word >> 9 & 7 == 5 and word >> 12 & 1 == 1
    assert word >> 13 & 0x1F == 19
    assert [word >> bit & 0xFF for bit in (18, 26, 34, 42, 50)] == [1, 2, 3, 4, 5]
    assert word >> 58 & 0xFFFFF == 0xABCDE and word >> 78 == 0xDEADBEEF
    assert Issue.decode(word).encode() == word


def test_uop_fields_sit_at_their_bits():
    uop = Uop(dst_reg=7, dst_en=True, flag_wr=6, src1_reg=9, src1_en=True, src2_reg=12, src2_en=True,
              flag_rd=3, branch=True, fast=False, ctrl=0x12345, imm=0x89ABCDEF)
    word = uop.encode()
    assert word & 0x1F == 0x17 and word >> 5 & 7 == 6 and word >> 8 & 0x1F == 0x19
    assert word >> 13 & 0x1F == 0x1C and word >> 18 & 7 == 3 and word >> 21 & 3 == 1
    assert word >> 23 & 0xFFFFF == 0x12345 and word >> 43 == 0x89ABCDEF
    assert Uop.decode(word) == uop
    assert word < 1 << 75


def test_flag_writer_without_fast_is_treated_as_fast():
    assert alu(None, None, None, flags_wr=1, fast=False).broadcasts
    assert not alu(1, fast=False).broadcasts


# REGISTERS
def test_register_access_rules():
    registers = Registers()
    assert registers.read(REG_ID) == (OKAY, ID_VALUE)
    assert registers.write(REG_ID, 0) == SLVERR
    assert registers.read(0x008) == (DECERR, 0)
    assert registers.write(REG_QLIMIT, 0) == SLVERR
    assert registers.write(REG_QLIMIT, ENTRIES + 1) == SLVERR
    assert registers.read(REG_QLIMIT) == (OKAY, ENTRIES)
    assert registers.write(REG_QLIMIT + 4, 3) == OKAY
    assert registers.read(REG_QLIMIT + 4) == (OKAY, 3)
    assert registers.write(REG_QLIMIT + 4, 9, strobe=0) == OKAY
    assert registers.read(REG_QLIMIT + 4) == (OKAY, 3)
    assert registers.read(REG_COUNTER_CLEAR)[0] == SLVERR
    registers.core_in_reset = True
    assert registers.read(REG_ISSUED)[0] == SLVERR
    assert registers.read(REG_STATUS) == (OKAY, 1)


def test_bist_start_needs_hold_and_idle():
    registers = Registers()
    assert registers.write(REG_BIST_CTRL, 2) == SLVERR
    assert registers.write(REG_BIST_CTRL, 1) == OKAY
    registers.core_idle = False
    assert registers.write(REG_BIST_CTRL, 3) == SLVERR
    registers.core_idle = True
    assert registers.write(REG_BIST_CTRL, 3) == OKAY
    assert registers.read(REG_BIST_CTRL) == (OKAY, 1)


def test_crossing_bus_holds_data_and_drops_valid():
    state = (0, 0, 0)
    state = xbus_step(state, 0xAB, 0x11)
    assert state == (1, 0xAB, 0x11)
    state = xbus_step(state, 0xCD, 0x10)
    assert state == (0, 0xAB, 0x10)


# COMMITTED CASES
def test_committed_cases_match_the_generator(tmp_path):
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    for name, build in gen_cases.PROGRAMS.items():
        build().write(str(tmp_path))
        for suffix in (".groups.hex", ".uops.hex", ".recoveries.hex", ".config.hex"):
            with open(os.path.join(cases, name + suffix)) as committed, open(tmp_path / (name + suffix)) as fresh:
                assert committed.read() == fresh.read(), name + suffix
