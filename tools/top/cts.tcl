# REPAIR AGAINST NOISE
# Repair would buffer nets against the switching of their neighbours, which
# no limit asks for, above all the fill bus runs over the tiles.
set_signoff_parts -noise_cures 0
