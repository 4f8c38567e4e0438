import os

from openroad import Design, Tech

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(build, "8_grt.odb"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
xs = list(grid.getGridX()) + [block.getDieArea().xMax()]
ys = list(grid.getGridY()) + [block.getDieArea().yMax()]
technology = tech.getDB().getTech()
lowest = technology.findLayer(os.environ["MIN_ROUTING_LAYER"]).getRoutingLevel()
highest = technology.findLayer(os.environ["MAX_ROUTING_LAYER"]).getRoutingLevel()
layers = [layer for layer in technology.getLayers()
          if layer.getType() == "ROUTING" and lowest <= layer.getRoutingLevel() <= highest]

# GCELL USAGE
# Each gcell shows its fullest routing layer, as the global router left it.
rows = []
fullest = 0.0
over = 0
for i in range(len(xs) - 1):
    for j in range(len(ys) - 1):
        ratio = 0.0
        for layer in layers:
            capacity = grid.getCapacity(layer, i, j)
            if capacity > 0:
                ratio = max(ratio, grid.getUsage(layer, i, j) / capacity)
        fullest = max(fullest, ratio)
        over += ratio > 1.0
        rows.append(("gcell", xs[i], ys[j], xs[i + 1], ys[j + 1], ratio))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        rows.append(("macro", box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0.0))
die = block.getDieArea()
rows.append(("die", die.xMin(), die.yMin(), die.xMax(), die.yMax(), 0.0))

with open(os.path.join(build, "congestion.csv"), "w") as handle:
    handle.write("kind,x0,y0,x1,y1,usage\n")
    for kind, x0, y0, x1, y1, ratio in rows:
        handle.write(f"{kind},{x0 / units:.3f},{y0 / units:.3f},{x1 / units:.3f},{y1 / units:.3f},{ratio:.3f}\n")
usages = sorted(row[5] for row in rows if row[0] == "gcell")
share = {limit: sum(usage > limit for usage in usages) / len(usages) for limit in (0.7, 0.85, 0.95)}
print(f"congestion: {len(usages)} gcells, median {100 * usages[len(usages) // 2]:.0f}%, "
      f"fullest {100 * fullest:.0f}%, {over} over capacity, "
      + ", ".join(f"{100 * value:.1f}% over {100 * limit:.0f}%" for limit, value in share.items()))
