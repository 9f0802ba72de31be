# Layout picture

# The picture is drawn without a display, so Qt renders off screen.
set ::env(QT_QPA_PLATFORM) offscreen
read_db $::env(PSR_IMAGE_DB)
file mkdir [file dirname $::env(PSR_IMAGE)]
save_image -resolution 0.2 $::env(PSR_IMAGE)
puts "Wrote $::env(PSR_IMAGE)"
