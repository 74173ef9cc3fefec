# ----------------------------------------------------------------------------
# test_banff_ref.py
# Unit tests of the router reference model
# ----------------------------------------------------------------------------

import pytest

from banff_ref import (
    CONFIG, CONFIG_ENDPOINT, DEPTH, DROP, IGNORE, LOCAL_PORT, ROUTE, Router,
    decode_response, flit_from_word, pack_sideband, request_word,
    unpack_sideband, word_from_flit)


@pytest.fixture
def router():
    return Router()


def read(router, address):
    return decode_response(router.configure(address))


def write(router, address, data):
    return decode_response(router.configure(address, True, data))


def own(router, output, vcs):
    for vc in vcs:
        router.owner[output][vc] = ("input", 9, vc)


# ============================================================================
# Configuration
# ============================================================================

# banff-rtr interface, sections 5.2 and 7
def test_reset_values(router):
    assert read(router, 0x00).data == 0
    for d in range(7):
        assert read(router, 0x10 + d).data == d
    for port in range(8):
        assert read(router, 0x20 + port).data == DEPTH
        assert router.credits[port] == [DEPTH] * 3
        assert router.owner[port] == [None] * 3
    assert read(router, 0x30).data == 0xFF
    assert read(router, 0x31).data == 0xFF


# banff-rtr interface, section 5.1
def test_request_word_from_flit_low_bytes():
    flit = 0
    for k, byte in enumerate([0x23, 0xFF, 0x06, 0x11, 0x22, 0x33, 0x44, 0x55]):
        flit |= (0xABCDEF0123456700 | byte) << (64 * k)
    word = word_from_flit(flit)
    assert word == 0x55443322_1106FF23
    assert word & 0xFF == 0x23
    assert word >> 8 & 1 == 1
    assert word >> 16 & 0xFF == 0x06


# banff-rtr interface, section 5.1
def test_response_word_layout(router):
    write(router, 0x30, 0xF7)
    word = router.configure(0x23, True, 0x16)
    assert word == 0x06_81_23
    flit = flit_from_word(word)
    assert flit & 0xFF == 0x23
    assert flit >> 64 & 0xFF == 0x81
    assert flit >> 128 & 0xFF == 0x06
    assert flit & ~(0xFF | 0xFF << 64 | 0xFF << 128) == 0

    response = decode_response(router.configure(0x23))
    assert (response.write, response.unknown, response.data) == (False, False, 6)
    assert not response.refused


# banff-rtr interface, sections 5.1 and 5.2
@pytest.mark.parametrize("address", [0x01, 0x17, 0x28, 0x32, 0xFF])
def test_unknown_address_flag(router, address):
    before = (router.node_id, list(router.dim_map), list(router.credit_limit),
              router.port_enable)
    response = write(router, address, 0x05)
    assert response.unknown and response.write and response.data == 0
    assert router.configure(address) == 0x00_C0_00 | address
    after = (router.node_id, list(router.dim_map), list(router.credit_limit),
             router.port_enable)
    assert after == before


# banff-rtr interface, section 5.2
def test_write_drops_upper_bits(router):
    assert write(router, 0x00, 0xD5).data == 0x55
    assert router.node_id == 0x55
    assert write(router, 0x14, 0xFB).data == 3
    assert write(router, 0x30, 0xBF).data == 0xBF
    assert write(router, 0x26, 0x37).data == 7
    assert write(router, 0x30, 0xFF).data == 0xFF
    assert read(router, 0x00).data == 0x55
    assert read(router, 0x14).data == 3
    assert read(router, 0x26).data == 7


# banff-rtr interface, section 5.2
def test_port_idle_is_read_only(router):
    response = write(router, 0x31, 0x00)
    assert response.write and not response.unknown
    assert response.data == 0xFF
    assert read(router, 0x31).data == 0xFF


# banff-rtr interface, section 5.2
def test_port_idle_follows_owners_credits_and_inputs(router):
    router.owner[2][1] = ("input", 0, 1)
    router.credits[5][0] = DEPTH - 1
    assert router.receive(6, 2, True, True, dest=1) == ROUTE
    assert read(router, 0x31).data == 0xFF & ~(1 << 2 | 1 << 5 | 1 << 6)

    # busy after the first read, so idle only at the third
    router.owner[2][1] = None
    router.credit_in(5, 0)
    router.depart(6, 2)
    assert read(router, 0x31).data == 0xFF & ~(1 << 2 | 1 << 5 | 1 << 6)
    assert read(router, 0x31).data == 0xFF


# banff-rtr interface, section 5.2
def test_port_idle_waits_for_an_open_packet(router):
    assert router.receive(3, 1, True, False, dest=1) == ROUTE
    router.depart(3, 1)
    read(router, 0x31)
    assert read(router, 0x31).data == 0xF7
    assert router.receive(3, 1, False, True) == ROUTE
    router.depart(3, 1)
    read(router, 0x31)
    assert read(router, 0x31).data == 0xFF


# banff-rtr interface, sections 5.2 and 6
def test_port_idle_sees_a_flit_that_crossed_between_reads(router):
    write(router, 0x30, 0xF9)
    assert read(router, 0x31).data == 0xFF
    assert router.receive(1, 0, True, True, dest=0b0000100) == ROUTE
    router.grant(2, 0, ("input", 1, 0))
    router.depart(1, 0)
    router.send(2, 0, tail=True)
    router.credit_in(2, 0)
    assert router.port_is_idle(1) and router.port_is_idle(2)
    assert read(router, 0x31).data == 0xF9
    assert read(router, 0x31).data == 0xFF


# banff-rtr interface, section 5.2
def test_port_idle_7_waits_for_packets_not_responses(router):
    write(router, 0x30, 0x7F)
    router.credits[7][0] -= 1
    router.sent_kinds[7][0].append("config")
    assert read(router, 0x31).data == 0xFF
    router.grant(7, 1, ("input", 0, 1))
    router.send(7, 1, tail=True)
    assert read(router, 0x31).data == 0x7F
    router.credit_in(7, 1)
    assert read(router, 0x31).data == 0xFF


# banff-rtr interface, sections 5.2 and 6
def test_port_idle_keeps_to_the_loaded_limit(router):
    write(router, 0x30, 0xFB)
    write(router, 0x22, 3)
    assert read(router, 0x31).data == 0xFF
    write(router, 0x30, 0xFF)
    assert router.credits[2] == [3, 3, 3]
    assert read(router, 0x31).data == 0xFF


# banff-rtr interface, section 5.2
def test_enable_rising_edge_moves_counters_by_the_new_limit(router):
    router.credits[3] = [1, 0, 2]
    write(router, 0x30, 0xF7)
    assert router.credits[3] == [1, 0, 2]
    write(router, 0x23, 2)
    assert router.credits[3] == [1, 0, 2]
    write(router, 0x30, 0xFF)
    assert router.credits[3] == [-2, -3, -1]
    assert router.request(0, 0, 0b0001000) == (3, 0)
    with pytest.raises(ValueError):
        router.send(3, 0, tail=False)
    for _ in range(3):
        router.credit_in(3, 0)
    router.send(3, 0, tail=False)

    router.credits[3] = [0, 0, 0]
    write(router, 0x30, 0xFF)
    assert router.credits[3] == [0, 0, 0]


# banff-rtr interface, sections 5.1 and 5.2
def test_credit_limit_write_refused_while_enabled(router):
    router.credits[4] = [DEPTH, 2, DEPTH]
    assert router.configure(0x24, True, 0x03) == 0x05_A1_24
    assert router.credit_limit[4] == DEPTH
    assert router.credits[4] == [DEPTH, 2, DEPTH]

    response = read(router, 0x24)
    assert (response.data, response.refused) == (DEPTH, False)
    assert router.request(0, 1, 0b0010000) == (4, 2)
    for _ in range(DEPTH - 2):
        router.credit_in(4, 1)
    assert router.request(0, 1, 0b0010000) == (4, 1)
    assert read(router, 0x31).data == 0xEF
    assert read(router, 0x31).data == 0xFF


# banff-rtr interface, section 5.2
@pytest.mark.parametrize("port", range(8))
def test_credit_limit_refused_on_every_enabled_port(router, port):
    response = write(router, 0x20 + port, 2)
    assert response.refused and response.write and not response.unknown
    assert response.data == DEPTH

    enable = 0xFF & ~(1 << port)
    write(router, 0x30, enable)
    response = write(router, 0x20 + port, 2)
    assert not response.refused and response.data == 2
    assert router.credit_limit == [2 if p == port else DEPTH for p in range(8)]


# banff-rtr interface, section 5.2
@pytest.mark.parametrize("address, data", [
    (0x00, 0x12), (0x13, 0x05), (0x30, 0xFF), (0x31, 0x00), (0x28, 0x02),
    (0x2F, 0x02), (0xFF, 0x01)])
def test_no_other_write_is_refused(router, address, data):
    assert not write(router, address, data).refused


# banff-rtr interface, sections 5.1 and 5.2
@pytest.mark.parametrize("address", [0x00, 0x15, 0x20, 0x27, 0x30, 0x31, 0x40])
def test_reads_are_never_refused(router, address):
    assert not read(router, address).refused


# banff-rtr interface, section 5.2
def test_refusal_follows_the_enable_bit_of_the_port_alone(router):
    write(router, 0x30, 0xEF)
    assert write(router, 0x23, 1).refused
    assert write(router, 0x25, 1).refused
    assert not write(router, 0x24, 1).refused
    assert router.credit_limit == [DEPTH] * 4 + [1] + [DEPTH] * 3


# banff-rtr interface, sections 5.2 and 6
def test_limit_written_before_drain_takes_effect_at_enable(router):
    router.credits[3] = [DEPTH, 2, DEPTH]
    write(router, 0x30, 0xF7)
    response = write(router, 0x23, 4)
    assert (response.refused, response.data) == (False, 4)
    assert not router.allocatable(3, 1)

    for _ in range(DEPTH - 2):
        router.credit_in(3, 1)
    assert router.credits[3] == [DEPTH] * 3
    assert read(router, 0x31).data == 0xF7
    assert read(router, 0x31).data == 0xFF
    assert router.allocatable(3, 1)

    write(router, 0x30, 0xFF)
    assert router.credits[3] == [4, 4, 4]
    assert read(router, 0x31).data == 0xFF
    assert router.allocatable(3, 1)


# banff-rtr interface, section 6
def test_remap_with_new_limit_after_idle(router):
    dest = 0b0001000
    router.credits[3] = [DEPTH, DEPTH - 1, DEPTH]
    assert write(router, 0x23, 3).refused
    write(router, 0x30, 0xB7)
    router.credit_in(3, 1)
    read(router, 0x31)
    assert read(router, 0x31).data & 0x08

    assert not write(router, 0x13, 6).refused
    assert not write(router, 0x26, 3).refused
    write(router, 0x30, 0xFF)
    assert router.credits[6] == [3, 3, 3]
    assert router.credits[3] == [DEPTH] * 3
    assert router.request(0, 1, dest) == (6, 1)
    assert read(router, 0x31).data == 0xFF


# banff-rtr interface, sections 5.2 and 7
def test_limit_write_refused_right_after_reset(router):
    write(router, 0x30, 0x00)
    router.reset()
    response = write(router, 0x22, 1)
    assert (response.refused, response.data) == (True, DEPTH)
    assert router.credit_limit == [DEPTH] * 8


# banff-rtr interface, sections 4.2, 5.2 and 5.3
def test_credit_limit_of_output_7(router):
    assert write(router, 0x27, 3).refused
    write(router, 0x30, 0x7F)
    assert not write(router, 0x27, 3).refused
    assert router.local_vc_choice() == 0
    assert read(router, 0x31).data == 0xFF

    write(router, 0x30, 0xFF)
    assert router.credits[7] == [3, 3, 3]
    assert router.local_vc_choice() == 0
    router.credits[7][0] = 2
    assert router.local_vc_choice() == 1


# banff-rtr interface, section 5.1
def test_config_packet_judged_against_node_id(router):
    write(router, 0x00, 0x2A)
    assert router.receive(7, 0, True, True, 0x00, CONFIG_ENDPOINT) == DROP
    assert router.receive(7, 0, True, True, 0x2A, CONFIG_ENDPOINT) == CONFIG
    router.depart(7, 0)
    response = decode_response(router.config_access(request_word(0x00, False)))
    assert response.data == 0x2A


# ============================================================================
# Dropped flits
# ============================================================================

# banff-rtr interface, section 3.3
def test_body_without_open_packet_is_dropped(router):
    assert router.receive(3, 1, False, False) == DROP
    assert router.receive(3, 1, False, True) == DROP
    assert router.receive(3, 3, True, True, dest=5) == IGNORE
    assert router.held[3] == [0, 0, 0]


# banff-rtr interface, section 3.3
def test_head_on_open_vc_is_dropped(router):
    assert router.receive(4, 2, True, False, dest=9) == ROUTE
    assert router.receive(4, 2, True, True, dest=3) == DROP
    assert router.receive(4, 2, False, False) == ROUTE
    assert router.receive(4, 2, False, True) == ROUTE
    assert router.receive(4, 2, False, True) == DROP
    assert router.held[4][2] == 3


# banff-rtr interface, sections 3.3 and 5.1
def test_input7_vc0_carries_configuration_only(router):
    assert router.receive(7, 0, True, True, 0, 0x123) == DROP
    assert router.receive(7, 0, True, True, 1, CONFIG_ENDPOINT) == DROP

    assert router.receive(7, 0, True, False, 0, CONFIG_ENDPOINT) == DROP
    assert router.receive(7, 0, False, False) == DROP
    assert router.receive(7, 0, False, True) == DROP
    assert router.held[7][0] == 0

    assert router.receive(7, 0, True, True, 0, CONFIG_ENDPOINT) == CONFIG
    assert router.receive(7, 1, True, True, 0, CONFIG_ENDPOINT) == ROUTE
    assert router.receive(2, 0, True, True, 0, CONFIG_ENDPOINT) == ROUTE
    assert router.request(7, 1, 0) == (LOCAL_PORT, 0)
    assert router.request(2, 0, 0) == (LOCAL_PORT, 0)
    assert router.request(7, 0, 0) is None


# ============================================================================
# Route computation
# ============================================================================

# banff-rtr interface, section 4.1
def test_ecube_port_through_dim_map(router):
    for d, port in enumerate([4, 0, 6, 2, 5, 1, 3]):
        write(router, 0x10 + d, port)
    write(router, 0x00, 0x41)
    assert router.profitable_dimensions(0x47) == [1, 2]
    assert router.profitable_ports(0x47) == [0, 6]
    assert router.ecube_port(0x47) == 0
    assert router.request(5, 0, 0x47) == (0, 0)
    assert router.request(5, 0, 0x01) == (3, 0)


# banff-rtr interface, sections 4.1 and 4.2
def test_destination_equal_to_node_leaves_on_output_7(router):
    write(router, 0x00, 0x33)
    for port in range(7):
        for vc in range(3):
            assert router.request(port, vc, 0x33) == (LOCAL_PORT, 0)
    assert router.request(7, 2, 0x33) == (LOCAL_PORT, 0)


# ============================================================================
# Output VC choice
# ============================================================================

# banff-rtr interface, section 4.2
def test_escape_head_keeps_ecube_port(router):
    router.credits[0] = [1, DEPTH, DEPTH]
    assert router.request(2, 0, 0b0000101) == (0, 0)
    own(router, 0, [0])
    assert router.request(2, 0, 0b0000101) == (0, 0)


# banff-rtr interface, sections 4.2 and 4.3
def test_escape_head_asks_for_an_owned_vc0_but_is_not_granted_it(router):
    own(router, 5, [0])
    assert not router.allocatable(5, 0)
    assert router.request(1, 0, 0b0100000) == (5, 0)
    assert router.request(3, 0, 0b0100000) == (5, 0)
    with pytest.raises(ValueError):
        router.grant(5, 0, ("input", 1, 0))

    router.send(5, 0, tail=True)
    router.grant(5, 0, ("input", 3, 0))
    assert router.owner[5][0] == ("input", 3, 0)
    assert router.request(1, 0, 0b0100000) == (5, 0)


# banff-rtr interface, section 4.2
def test_adaptive_port_by_credits_summed_over_three_vcs(router):
    router.credits[0] = [1, DEPTH, DEPTH]
    assert router.request(5, 1, 0b0000101) == (2, 1)
    router.credits[0] = [DEPTH] * 3
    router.credits[2] = [DEPTH - 1, DEPTH, DEPTH]
    assert router.request(5, 1, 0b0000101) == (0, 1)


# banff-rtr interface, section 4.2
def test_adaptive_tie_goes_to_lowest_dimension(router):
    for d, port in enumerate([5, 2, 0, 1, 3, 4, 6]):
        write(router, 0x10 + d, port)
    assert router.request(6, 2, 0b0000011) == (5, 1)
    assert router.request(6, 2, 0b0000110) == (2, 1)


# banff-rtr interface, section 4.2
def test_adaptive_vc1_before_vc2(router):
    assert router.request(3, 2, 0b0010000) == (4, 1)
    own(router, 4, [1])
    assert router.request(3, 2, 0b0010000) == (4, 2)


# banff-rtr interface, section 4.2
def test_blocked_adaptive_head_falls_back_to_ecube_vc0(router):
    dest = 0b0011010
    own(router, 1, [1, 2])
    own(router, 3, [1, 2])
    router.credits[4][1] = 2
    own(router, 4, [2])
    assert router.request(0, 1, dest) == (1, 0)
    own(router, 1, [0])
    assert router.request(0, 1, dest) == (1, 0)
    write(router, 0x30, 0xFD)
    assert router.request(7, 1, dest) is None


# banff-rtr interface, section 4.2
def test_unowned_adaptive_vc_with_missing_credits_is_not_allocatable(router):
    router.credits[6][1] = DEPTH - 1
    assert not router.allocatable(6, 1)
    assert router.allocatable(6, 2)
    assert router.request(1, 1, 0b1000000) == (6, 2)

    router.credits[6][2] = 0
    assert router.request(1, 1, 0b1000000) == (6, 0)

    router.credits[6][0] = 0
    assert router.allocatable(6, 0)

    write(router, 0x30, 0xBF)
    write(router, 0x26, 3)
    router.credits[6][1] = 3
    assert not router.allocatable(6, 1)
    router.credits[6][1] = DEPTH
    assert router.allocatable(6, 1)
    write(router, 0x30, 0xFF)
    assert router.credits[6][1] == 3 and router.allocatable(6, 1)


# banff-rtr interface, section 4.2
def test_adaptive_choice_skips_closed_ports(router):
    write(router, 0x30, 0xFD)
    router.credits[2][0] = 1
    assert router.request(4, 1, 0b0000110) == (2, 1)
    assert router.request(4, 0, 0b0000110) is None


# banff-rtr interface, section 4.2
def test_output7_vc_by_most_credits_then_lowest_vc(router):
    router.credits[7] = [2, 3, 3]
    router.credit_limit[7] = 3
    router.loaded_limit[7] = 3
    assert router.request(0, 0, 0) == (7, 1)
    own(router, 7, [1])
    assert router.request(0, 0, 0) == (7, 2)
    own(router, 7, [2])
    assert router.request(0, 0, 0) == (7, 0)
    own(router, 7, [0])
    assert router.request(0, 0, 0) == (7, 0)


# banff-rtr interface, sections 4.2, 4.3 and 5.3
def test_local_head_asks_for_vc0_when_no_vc_of_output7_is_allocatable(router):
    own(router, 7, [0, 1])
    router.credits[7][2] = DEPTH - 1
    assert router.local_vc_choice() == 0
    assert router.response_vc() is None
    for port, vc in [(0, 0), (3, 2), (7, 1)]:
        assert router.request(port, vc, 0) == (7, 0)
    with pytest.raises(ValueError):
        router.grant(7, 0, ("input", 3, 2))

    router.credit_in(7, 2)
    assert router.request(3, 2, 0) == (7, 2)
    assert router.response_vc() == 2

    write(router, 0x30, 0x7F)
    assert router.request(3, 2, 0) is None


# banff-rtr interface, sections 4.2 and 5.3
def test_config_response_uses_output7_while_disabled(router):
    write(router, 0x30, 0x7F)
    assert router.request(2, 1, 0) is None
    assert router.request(7, 1, 0) is None

    response = read(router, 0x30)
    assert response.data == 0x7F
    assert router.credits[7] == [DEPTH] * 3

    router.credits[7] = [1, DEPTH, 2]
    assert router.response_vc() == 1


# banff-rtr interface, section 4.2
def test_disabled_input_does_not_open_output7(router):
    write(router, 0x30, 0x7E)
    assert router.request(0, 0, 0) is None
    assert router.request(0, 0, 0b0000010) == (1, 0)
    assert router.legal_choices(0, 1, 0) == set()


# banff-rtr interface, sections 4.2 and 6
def test_swap_with_both_enables_clear(router):
    write(router, 0x30, 0xFC)
    assert router.request(0, 0, 0b0000010) == (1, 0)
    assert router.request(1, 0, 0b0000001) == (0, 0)
    assert router.request(0, 2, 0b0000010) == (1, 1)
    assert router.request(1, 1, 0b0000001) == (0, 1)

    assert router.request(2, 0, 0b0000001) is None
    assert router.request(7, 1, 0b0000010) is None
    assert router.request(0, 1, 0b0000110) == (1, 1)
    assert router.request(2, 1, 0b0000110) == (2, 1)


# banff-rtr interface, sections 4.1 and 6
def test_waiting_head_takes_new_dim_map(router):
    dest = 0b0000010
    write(router, 0x30, 0xFD)
    assert router.request(3, 0, dest) is None

    write(router, 0x11, 5)
    assert router.request(3, 0, dest) == (5, 0)
    write(router, 0x15, 1)
    write(router, 0x30, 0xFF)
    assert router.request(3, 0, dest) == (5, 0)
    assert router.request(3, 0, 0b0100000) == (1, 0)


# ============================================================================
# Legal choices
# ============================================================================

# banff-rtr interface, sections 4.2 and 4.3
def test_legal_choices_of_adaptive_head(router):
    for d, port in enumerate([6, 5, 4, 3, 2, 1, 0]):
        write(router, 0x10 + d, port)
    write(router, 0x00, 0x10)
    dest = 0x10 ^ 0b0100101
    choices = router.head_choices(2, 1, dest)
    assert choices.legal == {(6, 0), (6, 1), (6, 2), (4, 1), (4, 2),
                             (1, 1), (1, 2)}
    assert choices.zero_load == (6, 1)

    own(router, 6, [1, 2])
    router.credits[1][0] = 3
    assert router.head_choices(2, 1, dest).zero_load == (4, 1)
    assert router.head_choices(2, 1, dest).legal == choices.legal


# banff-rtr interface, sections 3.3, 4.2 and 4.3
def test_legal_choices_of_escape_local_and_config_heads(router):
    assert router.head_choices(3, 0, 0b1100000) == ({(5, 0)}, (5, 0))
    assert router.legal_choices(3, 0, 0) == {(7, 0), (7, 1), (7, 2)}
    assert router.head_choices(7, 0, 0b1) == (set(), None)

    write(router, 0x30, 0xDF)
    assert router.head_choices(3, 0, 0b1100000) == (set(), None)
    assert router.legal_choices(3, 2, 0b1100000) == {(6, 1), (6, 2)}


# banff-rtr interface, section 2
def test_sideband_fields():
    sideband = pack_sideband(2, True, True, 0x5A, 0xFFF)
    assert sideband == 1 | 2 << 1 | 1 << 3 | 1 << 4 | 0x5A << 5 | 0xFFF << 12
    assert unpack_sideband(sideband) == dict(valid=True, vc=2, head=True,
                                             tail=True, dest=0x5A,
                                             endpoint=0xFFF)
