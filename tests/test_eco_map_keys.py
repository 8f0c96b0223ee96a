"""Register keys of the ECO mapping: named registers by name, unnamed ones by
the net on their Q, so that renumbering by synthesis does not lose them."""


def test_unnamed_registers_match_by_q_net(eco_map):
    frozen = eco_map.Netlist()
    frozen.add("u_regs/_1118_", "sg13g2_sdfrbpq_1", {"D": "u_regs/_0086_", "Q": "cfg_tile_y0\\[11\\]"}, {"Q"})
    frozen.add("g_lane\\[0\\].u_lane/acc_p\\[3\\]$_DFF_P_", "sg13g2_sdfrbpq_1", {"D": "n1", "Q": "n2"}, {"Q"})
    patched = eco_map.Netlist()
    patched.add("u_regs._1131_", "sg13g2_dfrbpq_1", {"D": "$abc$1", "Q": "cfg_tile_y0[11]"}, {"Q"})
    patched.add("g_lane[0].u_lane.acc_p[3]$_DFF_P_", "sg13g2_dfrbpq_1", {"D": "n1", "Q": "n2"}, {"Q"})
    assert frozen.key("u_regs/_1118_") == patched.key("u_regs._1131_") == "Q:cfg_tile_y0[11]"
    assert frozen.key("g_lane\\[0\\].u_lane/acc_p\\[3\\]$_DFF_P_") == "g_lane[0].u_lane.acc_p[3]"


def test_unnamed_register_on_unnamed_net_keeps_its_name(eco_map):
    netlist = eco_map.Netlist()
    netlist.add("u_regs._1131_", "sg13g2_dfrbpq_1", {"D": "a", "Q": "$abc$7"}, {"Q"})
    assert netlist.key("u_regs._1131_") == "u_regs._1131_"
    # A renumbered register on an unnamed net is then a different key: the
    # mapping stops on it as a removed frozen register, as it should.
    other = eco_map.Netlist()
    other.add("u_regs._1118_", "sg13g2_dfrbpq_1", {"D": "a", "Q": "$abc$7"}, {"Q"})
    assert other.key("u_regs._1118_") != netlist.key("u_regs._1131_")
