# Gaps at the short edges of M1, M2 and M3 (ASAP7 design rule manual,
# section 3.12, table 3.12.1; the rules of M1 hold for M2 and M3 alike):
#
#   S.2  tip to side: one edge 36 nm long or less, the other longer   25 nm
#   S.3  tip to tip: both edges 24 to 36 nm long                      27 nm
#   S.4  tip to tip: both edges shorter than 24 nm                    31 nm
#   S.5  tip to tip: one edge 24 to 36 nm long, the other shorter     31 nm
#
# The flow's KLayout deck has rules of these names, but each drops every
# marker that touches an edge longer than its class allows (36 nm for S.2
# and S.3, 24 nm for S.4 and S.5), and the marker at a line end touches the
# long sides of its own wire at the corners, so they report almost nothing.
# This deck measures the four gaps directly: each is a pair of facing edges
# of the merged metal, of two shapes or of one (a notch), whose projections
# overlap, classed by the lengths of the two edges.
#
# The kit's standard cells are taken as drawn: a marker that the same rule
# also gives on the metal of the kit's cells alone (cells whose names end
# in _ASAP7_75t_R or _ASAP7_75t_L) is not reported. Every marker that
# involves metal of the design itself (wires, vias, pins, supply straps,
# the partitions' own layouts) is reported, with the kit's metal that it
# meets.
#
# Runs by 'signoff run' (decks.own in signoff/ccu_bank.toml and
# signoff/ccu_top.toml), which sets $input, $top_cell and $report, and by
# 'make short-edges-case' on layouts with gaps just under and at each limit.

source($input, $top_cell)
report("Gaps at short edges of M1 to M3", $report)
threads(4)
verbose(false)

KIT_CELLS = "*_ASAP7_75t_[RL]"
LAYERS = { "M1" => 19, "M2" => 20, "M3" => 30 }
TIP = 36.nm        # an edge of this length or less is a tip
NARROW = 24.nm     # a tip shorter than this is narrow

kit_source = source.select("-*", "+" + KIT_CELLS)

# Facing edge pairs of each class, as RBA::EdgePairs.
def gaps(metal)
  edges = metal.edges
  tips = edges.with_length(0, TIP + 1.dbu)
  sides = edges.with_length(TIP + 1.dbu, nil)
  narrow = edges.with_length(0, NARROW)
  wide_tips = edges.with_length(NARROW, TIP + 1.dbu)
  {
    "S.2" => tips.separation(sides, 25.nm, projection),
    "S.3" => wide_tips.space(27.nm, projection),
    "S.4" => narrow.space(31.nm, projection),
    "S.5" => wide_tips.separation(narrow, 31.nm, projection),
  }
end

# An edge pair as a key that does not depend on the order of its edges.
def pair_key(pair)
  [pair.first.to_s, pair.second.to_s].sort.join(" ")
end

LAYERS.each do |name, gds_layer|
  all_metal = input(gds_layer, 0).merged
  kit_metal = kit_source.input(gds_layer, 0).merged
  kit_gaps = gaps(kit_metal)
  gaps(all_metal).each do |rule, found|
    kit_keys = {}
    kit_gaps[rule].data.each { |pair| kit_keys[pair_key(pair)] = true }
    own = RBA::EdgePairs::new
    found.data.each { |pair| own.insert(pair) unless kit_keys[pair_key(pair)] }
    puts "#{name}.#{rule}: #{found.data.count} pairs, #{found.data.count - own.count} in the kit's cells alone, #{own.count} reported"
    DRC::DRCLayer::new(self, own).output("#{name}.#{rule}", "#{name}.#{rule}: gap at a short edge under the rule's minimum")
  end
end
