"""Rule nets (clock_tools.tcl, RULE NETS).

Each case encodes wires on an empty block of the kit's layers, as the
detailed router writes them: a segment of a rule net is a path of two points
with the rule's extension, and the broken form is the same path with its
second point gone.
"""
import os
import subprocess

from odb_tools import ROOT

SETUP = f"""
set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] rule_wires]
source {ROOT / 'flow/scripts/clock_tools.tcl'}
create_ndr -name clock_distribution -width {{Metal3:TopMetal1 *2}} -spacing {{Metal3:TopMetal1 *2}}
set rule [$block findNonDefaultRule clock_distribution]

proc wire {{block rule name paths}} {{
  set net [odb::dbNet_create $block $name]
  if {{$rule ne ""}} {{
    $net setNonDefaultRule $rule
  }}
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {{
    lassign $path layer_name points via
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {{$rule ne ""}} {{
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    }} else {{
      $encoder newPath $layer ROUTED
    }}
    foreach point $points {{
      $encoder addPoint {{*}}$point
    }}
    if {{$via ne ""}} {{
      $encoder addTechVia [[ord::get_db_tech] findVia $via]
    }}
  }}
  $encoder end
}}
"""


def run(body, tag):
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=SETUP + body, capture_output=True,
                          text=True, timeout=120, env=environment)
    lines = [line for line in done.stdout.splitlines() if line.startswith(tag)]
    assert done.returncode == 0 and lines, done.stdout + done.stderr
    return lines[-1].split()[1:]


def broken(wires):
    return run(wires + '\nputs "BROKEN [lsort [broken_rule_nets $block]]"\n', "BROKEN")


def test_whole_wire_passes():
    assert broken("""
wire $block $rule trunk {{Metal4 {{1000 1000 200} {1000 9000 200}}} {Metal3 {{1000 9000}} Via3_XY}}
""") == []


def test_lost_segment_end_is_found():
    assert broken("""
wire $block $rule tile {{Metal4 {{1000 1000 200}}} {Metal3 {{1000 9000 200} {5000 9000 200}}}}
wire $block $rule branch {{Metal3 {{1000 9000 200} {5000 9000 200}}} {Metal4 {{1000 1000 200}}}}
""") == ["branch", "tile"]


def test_default_nets_are_not_read():
    assert broken("""
wire $block "" local {{Metal4 {{1000 1000}}} {Metal3 {{1000 9000} {5000 9000}}}}
""") == []


def test_only_rule_nets_are_unwired():
    assert run("""
wire $block $rule trunk {{Metal4 {{1000 1000 200} {1000 9000 200}}}}
wire $block "" local {{Metal3 {{1000 9000} {5000 9000}}}}
set count [unwire_rule_nets $block]
puts "UNWIRED $count [lmap net [$block getNets] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]"
""", "UNWIRED") == ["1", "trunk"]
