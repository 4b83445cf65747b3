# no buffers against crosstalk, which no limit of the design asks for: at the
# top they took some 8,000 cells, a quarter of the placed area, on nets into
# and over the tiles and SRAMs. The database keeps the setting for the
# stages after placement.
set_signoff_parts -noise_cures 0
