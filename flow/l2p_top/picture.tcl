set level $::env(LEVEL)
read_db build/$level/3_place.odb
save_image -width 2000 build/$level/place.png
