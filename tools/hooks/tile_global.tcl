# no buffers against crosstalk, which no limit of the design asks for, as
# at the top. The database keeps the setting for the stages after
# placement.
set_signoff_parts -noise_cures 0
