# deliberate test bug: frame bank 2 is turned by 180 degrees, so its pins face the east edge and its M4 rails no longer meet the vertical straps as planned
/u_frame_store\.g_bank\\\[2\\\]\.u_bank\.u_macro fakeram7_64x256/ s/ ) N ;/ ) S ;/
