# ============================================================================
# config_fill.tcl
# Fill settings of the filled release (4.1)
# ============================================================================

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# No fill within the kit's largest fill-to-metal spacing (TopMetal1 and
# TopMetal2 fill, 3.0 um) of the outline or of the keep-out, so that the top
# level's wires and fill there keep their spacing without knowing the block's.
set fill_edge_margin  3.0

# ----------------------------------------------------------------------------
# Decap cells in fill runs
# ----------------------------------------------------------------------------
# Runs of this many sites or more are tiled again for the most Activ: decap
# cells of 7 and 4 sites, plain fill for the rest. Activ by cell, in um2, as
# the kit's cell layouts draw it.
set fill_run_sites    4
set fill_decaps       {sg13g2_decap_8 7 sg13g2_decap_4 4}
set fill_spacers      {sg13g2_fill_2 2 sg13g2_fill_1 1}
set fill_activ_area   {sg13g2_decap_8 6.361 sg13g2_decap_4 3.538 sg13g2_fill_2 1.069 sg13g2_fill_1 0.429}

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
# In um: space to the layer's metal, space between fill shapes, least and
# largest width (MFil.a1, a2, b, c; TM1Fil.a, a1, b, c), and the density in
# percent that a layer is filled up to. Metal1 carries no signal wire, so it
# takes all the fill that fits, up to the rule's maximum. Metal1 to Metal4
# take no fill over a macro, whose abstract obstructs them.
set fill_metal {
  Metal1     8    horizontal  0.42  0.42  1.0   5.0   no   60
  Metal2     10   vertical    0.42  0.42  1.0   5.0   no   37
  Metal3     30   horizontal  0.42  0.42  1.0   5.0   no   37
  Metal4     50   vertical    0.42  0.42  1.0   5.0   no   37
  Metal5     67   horizontal  0.42  0.42  1.0   5.0   yes  37
  TopMetal1  126  vertical    3.0   3.0   5.0   10.0  yes  27
}

# ----------------------------------------------------------------------------
# Activ and GatPoly fill
# ----------------------------------------------------------------------------
# Outside every cell and macro, in um. Activ: space to Activ, to GatPoly and
# contacts, to NWell, between fill shapes, least and largest width, target
# density (AFil.c1, c, d, b, a1, a). GatPoly: space to Activ, GatPoly,
# contacts and implants, to NWell, between fill shapes, least and largest
# width (GFil.d, e, c, b, a).
set fill_activ        {0.42 1.1 1.0 0.42 1.0 5.0 36}
set fill_poly         {1.1 1.1 0.8 0.7 5.0}
