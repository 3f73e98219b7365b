# writes the DEF that scripts/layout_picture.py renders
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
