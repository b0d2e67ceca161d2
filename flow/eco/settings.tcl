# fill cells within this distance of a new cell's first place are taken out before legalizing, in um
set eco_fill_window 20.0
# rows above and below a new cell's first place that give up their fill and may move their logic aside
set eco_fill_rows 2
