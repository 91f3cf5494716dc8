# Renders a routed GDS as a PNG with KLayout: the metals M2 to M5 in solid
# colours, the layers above them, which the straps fill, hidden.
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE -rd lyp=FILE -rd width=PIXELS
import pya

SHOWN = {"M2": 0x3060c0, "M3": 0x30a050, "M4": 0xc08020, "M5": 0xb03030}

width = int(width)
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    words = props.name.split()
    shown = len(words) >= 4 and words[3] in SHOWN and words[4:] == ["drawing"]
    props.visible = shown
    if shown:
        props.fill_color = SHOWN[words[3]]
        props.frame_color = SHOWN[words[3]]
        props.dither_pattern = 0
        props.transparent = False
    view.set_layer_properties(iterator, props)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout picture: {png}, {width} x {height} pixels")
