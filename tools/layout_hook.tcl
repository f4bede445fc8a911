# Router settings that the sign-off flow needs

# Leave out the buffering against crosstalk, which no limit asks for
set_signoff_parts -noise_cures 0
