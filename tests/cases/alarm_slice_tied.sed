# Slice 5 with its alarm input tied low
/^  sf_slice u_slice5 (/,/^  );/s/\.alarm       (alarm),/.alarm       (1'b0),/
